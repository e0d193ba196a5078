r10: ECO 1 on the release 1.0 database
======================================

The ECO takes the routed database of release 1.0 (``build/pnr/6_final.odb``, the layout of runs r06 and r08) to the
netlist of the patched RTL. ``make eco1-layout`` runs four sessions in about two minutes: the target netlist with the
release's scan structure, the netlist update with placement, repair and spare cells, the route of the changed nets
with every other net held, and the final stage on the spliced DEF. The layout rebuilds byte for byte: a second run
from the same inputs wrote the same DEF.

What failed on the way
----------------------

- The router's netlist update against the plain synthesized netlist matched the function, but took 11,417 scan flops
  back to plain flops and dropped 1,785 scan-path buffers, because that netlist has no scan. The target netlist now
  carries every chain flop's release cell and chain place. The update then found the real change: 11 register inputs
  with another signal, 33 new gates, 5 new registers, 8 cells removed.
- With the release wiring held as special wires, the first route could not reach 9 pins of spare cells (DRT-0073),
  and after moving them it left 71 markers, nearly all between held M2 wires and the M2 of new flip-flops. Cells
  placed by the legalizer sat under release wires. New cells now take the nearest free sites with no release wire on
  M1 or M2 within 60 nm (own search over the rows), and the legalizer only confirms them, since on its own it moved
  311 of them back under wires. The route of the 244 changed nets then closed with no marker in 6 s.
- The final stage missed hold by 5.6 ps on ``ring_in_valid`` through two new gates into ``u_ring.out_data[1]``,
  whose old cone had held the hold delay, and 7 pins on the net of a release gate that had gained new loads broke the
  120 ps slew limit. Repair now runs on the new cells and changed nets with every release cell and unchanged net held
  (1 buffer for slew, 4 for hold).
- Sign-off's ``electrical`` failed ``port_buffers`` on ``ring_in_valid``: the update had tied four new gate pins to
  the port's net. They now hang behind the release's buffer on that port.

Result
------

The sign-off run of the ECO layout before the last fix (``--only logic,timing,layout,goals``) passed every check but
``electrical`` and the bench goals, which that run did not measure. After the fix, ``electrical`` and ``slack``
passed, and ``gatesim`` and ``lvs`` ran on the final layout. ``frozen`` passed with 0 cells moved and 0 resized, 8
removed and 730 added (80 of the update, 5 repair buffers, 645 spare cells), and 248 nets rerouted by its count (the
stage's own list, ``build/eco1/pnr/eco1_edit.txt`` and the excerpt ``r10_rerouted_nets.txt``, has 244; sign-off also counts nets whose routing changed shape
when a pin moved to a new net). The whole runs of record are those of release 1.1 (run r12).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r08)
     - ECO layout (r10)
   * - cells (placed, without fill)
     - 64,393
     - 65,115
   * - cell area, um2
     - 8,636.4
     - 8,725.9
   * - setup slack, func SS, ps
     - +48.4
     - +47.4
   * - hold slack, func SS / FF, ps
     - +14.1 / +4.6
     - +14.1 / +4.6
   * - hold slack, shift SS / FF, ps
     - +11.8 / +4.6
     - +10.0 / +4.6
   * - power on the workload, mW
     - 84.5
     - 84.6
   * - IR drop, VDD
     - 0.77%
     - 0.77%

Clock report against release 1.0
--------------------------------

``make eco1-own-checks`` ran the clock report on the ECO layout (excerpt ``r10_clock_report.txt``), beside the
release's (``r08_clock_report.txt``). The clock wire above the leaf buffers is the same to the tenth of a micron
(4,269.6 um, 98.2% on M6 and M7), so no trunk or branch moved.

.. list-table::
   :header-rows: 1

   * - figure (SS func unless named)
     - release 1.0
     - ECO layout
   * - sinks
     - 11,438
     - 11,529 (5 new registers, 86 spare flip-flops)
   * - ``core_clk`` insertion, min / max, ps
     - 207.1 / 297.6
     - 207.1 / 297.7
   * - ``core_clk`` skew, ps
     - 38.7
     - 38.8
   * - ``ring_clk`` insertion, min / max, ps
     - 237.5 / 294.5
     - 237.7 / 296.4
   * - ``ring_clk`` skew, ps
     - 1.1
     - 2.7
   * - worst clock transition, ps
     - 41.7
     - 47.7, at a lane flip-flop on a leaf net that gained two spare flip-flops
   * - FF ``core_clk`` skew, ps
     - 20.2
     - 20.2

The other own checks passed on the ECO layout as well: cell report (SLVT 5.4%, hold buffers 3.5% of cell area),
scan shift through the nine chains of release 1.0 (the new registers are not on them), four-state reset on the new
RTL and netlist, the random-start reset runs, and the timing model check at SS and FF.

Not checked here
----------------

The new registers and the spare flip-flops are off the scan chains, so they have no scan access. The spare cells'
function is not simulated. DRC of the ECO layout is in run r11.
