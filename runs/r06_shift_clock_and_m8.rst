r06: one test clock in shift, ring tree delay and 64 nm M8 lines
=================================================================

The layout of commit 1617489 was built from the floorplan to GDS in one make call (5 min 39 s at 8 threads), and
sign-off ran on it with ``--only slack,constrained,exceptions,sdc,clocks,electrical,drc,ir,grid``. This run was to
decide the shift-mode clocking and the M8 width before a whole sign-off.

Shift mode
----------

In r05 the ``shift`` mode gave ``scan_en`` an input delay on each clock and cut the cross pairings with two false
paths, which sign-off reported as matching no path. We now time ``shift`` on one clock, ``scan_clk`` (10 ns), created
on both clock pins, as a tester drives them. ``scan_en`` then has one launch and the false paths are gone.

Read on the r05 layout first, the new constraints gave hold misses that the old ones had hidden:

::

   fail hold/shift/SS: -0.18189 ns (at least 0), u_regs.status_ack$_DFFE_PP_/QN to u_config.u_sync.meta[0]$_DFF_P_/D;
        25 of 35496 endpoints miss, by 3.497 ns in all
   fail output_hold/shift/SS: -0.086847 ns (at least 0), u_ring.out_valid$_SDFF_PP0_/QN to scan_out[8];
        10 of 277 endpoints miss, by 0.7336 ns in all

The ring tree reached its registers after 45 to 60 ps at SS, the core tree after 207 to 298 ps, so ring launches
arrived at core synchronizers before the core clock, and the ring outputs left before the mean arrival that the port
budgets count from. The clock stage now inserts buffers at the ring clock's root until the ring's mean insertion at
SS meets the core tree's. It took 10 ``BUFx4`` SLVT buffers (267.8 against 266.2 ps, placement estimate). The flow also
times the ``shift`` mode beside ``func`` at both corners, so repair sees the hold checks between the trees.

Power grid
----------

The 103 ``M8.S.5`` markers of r05 sat where an 80 nm M8 line ended beside a via landing 75 nm away. The lines are now
64 nm wide, which leaves 83 nm to the landings of both nets (derivation in the specification, Power). IR drop is
unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup slack, func, SS (sign-off)
     - +50.1 ps
     - +48.4 ps
   * - hold slack, func / shift, FF (sign-off)
     - +1.8 / +1.8 ps
     - +4.6 / +4.6 ps
   * - hold slack, shift, SS (sign-off)
     - not reached
     - +11.8 ps
   * - mean insertion at SS, core / ring (sign-off)
     - 258.5 / about 52 ps
     - 258.0 / 267.9 ps
   * - hold buffers (flow)
     - 3.6% of cell area
     - 3.5% (3,476 cells)
   * - static IR drop
     - 0.77%
     - 0.77% (5.38 mV, at the FIFO macro)
   * - ``M8.S.5`` / ``M4.S.2`` markers (77 windows sampled)
     - 103 / 18
     - 0 / 18
   * - exceptions, constrained
     - FAIL (shift)
     - PASS apart from the pending rows that no longer match anything

Slack, clocks, sdc, electrical, grid and ir passed. ``exceptions`` and ``constrained`` failed only on their pending
rows, which were removed. ``drc`` still fails on the 18 ``M4.S.2`` markers at the same places as in r05. The checks
not named above were not run on this layout.
