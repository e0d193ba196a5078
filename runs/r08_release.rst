r08: release 1.0 from a fresh clone
===================================

Commit 08d8e0f was cloned into an empty folder with an empty build folder, and ``make signoff`` ran once, start to
finish: synthesis, every layout stage to GDS, the hand-off views, the routed picture, our own checks and the whole
sign-off run with ``--record`` (35 min 55 s in all). ``signoff run signoff/ogm_mapper.toml --release`` then ran on
its result. The lines of the first run are in ``excerpts/r08_signoff.txt`` and our own checks' output beside them.

::

   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ogm_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (16 min 33 s) applied the release bars with nothing open and ended on the same verdict, with the
record check comparing the figures that the first run had written:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ogm_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesized netlist, the DEF and the GDS are byte for byte those of runs r06 and r07, so the four DRC draws of
r07 read this layout. Our own checks passed: clock report, cell report, the scan shift through all nine chains,
the four-state reset run on the RTL and the netlist, the random-start reset runs and the timing model check.
``make timing-reports`` was run afterwards on the same build and gave the excerpts ``excerpts/r08_timing_*.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r08
   * - setup slack, func, SS / TT / FF
     - +50.1 / +213.9 / +274.3 ps
     - +48.4 / +200.0 / +264.8 ps
   * - setup slack, shift, SS
     - +612 ps (two clocks)
     - +891.3 ps (one test clock)
   * - hold slack, func, SS / TT / FF
     - +14.1 / +7.4 / +1.8 ps
     - +14.1 / +11.5 / +4.6 ps
   * - hold slack, shift, SS / FF
     - passed, figure not kept
     - +11.8 / +4.6 ps
   * - mean clock arrival at SS, core / ring (sign-off)
     - 258.5 / about 52 ps
     - 258.0 / 267.9 ps
   * - clock skew, port skew, clock pin slew at TT (sign-off)
     - 32.9 ps, -, 29.4 ps
     - 32.6 ps, 18.7 ps, 29.5 ps
   * - power on the workload, macros included
     - 84.4 mW (macros 56.1 mW)
     - 84.5 mW (macros 56.1 mW)
   * - static IR drop, VDD / VSS
     - 0.77%
     - 0.77% / 0.71% (5.38 mV)
   * - DRC markers judged (77 windows)
     - 121
     - 0
   * - exceptions, endpoints they cover
     - 9, 23,096
     - 7, 132
   * - cell area, die area
     - 8,596 um2, 37,807 um2
     - 8,636 um2, 37,807 um2
   * - mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (the same survivors, see design review R3-1)

The mutant run of sign-off still lists survivors 10 (the FIFO macro enable held at 1) and 12 (the walker's step
without its last-row term). Its bar is met, and why they stay is in the design review.
