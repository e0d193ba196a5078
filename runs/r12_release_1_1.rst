r12: release 1.1 from a fresh clone
===================================

Commit 2ebc0d4 was cloned into an empty folder with an empty build folder, and ``make signoff`` ran once: synthesis
and layout of release 1.0, the patched copy and its synthesis, the ECO stage on the release 1.0 database, the GDS and
views of both layouts, our own checks on both, and the whole sign-off run of each configuration with ``--record``. It
took 5,715 s and ended with exit 0. Both layouts are byte for byte those of our working build (release 1.0 that of
runs r06 and r08; the ECO layout that of runs r10 and r11).

.. code-block:: text

   SIGNOFF PASS ogm_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ogm_mapper-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/ogm_mapper_eco1.toml --release`` then ran on the result and ended on SIGNOFF PASS, 30 checks passed with the record, in 2,148 s.

Excerpts: ``r12_signoff.txt`` and ``r12_signoff_eco1.txt`` (sign-off), ``r12_own_checks_eco1.txt`` (own checks of
the ECO layout), ``r12_clock_report.txt``, ``r12_timing_{func,shift}_{SS,FF}.txt`` (aged timing reports of the ECO
layout, worst setup and hold of each mode at SS and worst hold at FF), ``r12_release.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``ogm_mapper``)
     - release 1.1 (``ogm_mapper-eco1``)
   * - synthesized cells
     - 46,255
     - 46,443
   * - placed cells, cell area
     - 64,393, 8,636.4 um2
     - 65,115, 8,725.9 um2
   * - setup slack, func / shift at SS
     - +48.4 / +891.3 ps
     - +47.4 / +891.3 ps
   * - hold slack, func SS / FF
     - +14.1 / +4.6 ps
     - +14.1 / +4.6 ps
   * - hold slack, shift SS / FF
     - +11.8 / +4.6 ps
     - +10.2 / +4.6 ps
   * - IR drop
     - 0.77% (5.38 mV)
     - 0.77% (5.38 mV)
   * - power on the workload
     - 84.5 mW
     - 84.6 mW
   * - DRC, default draw
     - 0 judged, 49,735 stock markers
     - 0 judged, 49,984 stock markers
   * - frozen
     - not applicable
     - 0 moved, 0 resized, 8 removed, 730 added, 248 nets rerouted
   * - mutants caught
     - 28 of 30, 20 of 20 in control
     - 28 of 30, 20 of 20 in control

Our own checks passed on both layouts: clock report, cell report, scan shift, four-state reset on RTL and netlist,
random-start reset and the timing model check.

Not covered: DRC reads 220 of the 384 windows of the ECO layout over nine draws (run r11), which stays open in
``signoff/pending``. Run r13 later took this to 254 windows over 22 draws, counted by a stricter rule, and ran our
own clip check on every window.
