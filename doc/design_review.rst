Design review
=============

The plan was reviewed before design work for faults in normal operation, at limits, on errors and at mode changes, and
against its budgets. A second set of cases came later from a reading of the plan and the requirements, and a third
(R3) from a review of sign-off run r05. The plan of ECO 1 (release 1.1) had the same review (ECO rows), and release
1.0 a review of its own (R4). Each row gives
the failing case, its severity, what we changed (or why nothing), and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - At ``LANES`` = 4, stamps at azimuth 0 to 3 and 4 to 7 share word address 0 but lie in banks 0 to 3 and 4 to 7.
       Keyed on the address alone, the second was bypassed from the first and bank 0's result went into bank 4.
     - high
     - Hazards, the in-flight table and the replay queue are keyed on the stamp position, which carries azimuth[2] at
       ``LANES`` = 4.
     - Pipeline model at ``LANES`` = 4 with the address-keyed fault switched on (must fail) and off; the ``LANES`` = 4
       bench top with this stamp pair.
   * - DR-2
     - With 7 fraction bits the largest azimuth is 255.99 bins, so the mesh triangle (250, 40), (262, 40), (250, 52)
       across the upper sector edge cannot be sent. Wrapped it marks a band across the grid, clamped it loses cells.
     - high
     - 6 fraction bits, -512 to +511.98 bins, and the mapper clips.
     - Bench run ``edges``: triangles across both azimuth edges and past range bin 127.
   * - DR-3
     - With bank pairs (0, 1), (2, 3), lane 0 at ``LANES`` = 4 needs banks 0 and 4, 95 um apart, and about 1,024 bus
       wires cross the bank row where only M6 runs east to west.
     - medium
     - Pairs (0, 4), (1, 5), (2, 6), (3, 7), so every bank bus stays in its channel at either value, and each channel
       drives its two 32-bit slices of ``grid_tdata`` straight up.
     - Floorplan check in CI (macro order and orientation); global-route congestion in ``runs/``.
   * - DR-4
     - A core reset alone put the core's decay shift back to its reset value while the ring still read 3, and a core
       reset just after the core's acknowledge could lose a write. After a ring reset, packets in the first ring cycles
       were dropped while a full copy ran.
     - high
     - Dirty bits and a background copier, a core valid flag synchronized into the ring, a full copy while it reads
       clear, packets accepted throughout, ``tri_tready`` low until valid. The valid flag now comes from one received
       bit per register (see R2-2).
     - Bench run ``resets``: each reset alone and together in mid-traffic, in each cycle of a copy, with a ring access
       and a triangle in the first cycle after each reset.
   * - DR-5
     - Holding ``scan_en`` at 1 in ``shift`` and 0 in ``func`` fails the constraint check that forbids an inserted
       enable with one value in every mode.
     - high
     - ``scan_en`` is held at 0 in ``func`` only and is free and timed in ``shift``. In ``func`` the scan ports carry
       the core budgets with no exception.
     - ``signoff run --early`` on the placed design in CI, both modes.
   * - DR-6
     - ``tri_tready`` high at edge k and ``core_rst_n`` falling 300 ps later left a synchronously reset flop high at edge
       k + 1, so the sender retired a triangle that the reset then dropped. The same holds for ``grid_tvalid`` and
       ``ring_out_valid``.
     - medium
     - Superseded by R2-3. Resets are synchronized on assertion, the outputs come from flip-flops, and the interface
       defines the edge at which a reset takes effect. A transfer completed before that edge is accepted and then
       discarded with the FIFO, as both sides see the same registered handshake.
     - Bench run ``resets``: reset asserted between edges during transfers, no handshake after the edge where it
       takes effect.
   * - DR-7
     - The plan gave the wrong reason for distance-2 replays, and a stall-style replay in mesh traffic (A, B, A, B) gave
       3 cycles a stamp.
     - low
     - The reason is corrected (one bypass point), and the two-entry stamp buffer lets a ready stamp take a diverted
       stamp's slot.
     - Pipeline model (order, data, deadlock); bench figure ``mesh_stamp_interval_x100``.
   * - DR-8
     - A budget of 25 gate levels a stage comes to about 1,470 ps against 910 once scan flop overhead, clock
       uncertainty and OCV are counted.
     - high
     - 600 ps of nominal logic a stage, setup products split over two stages, and the planned 60 ps of skew added to the
       setup uncertainty until the tree is built.
     - Placed-timing run of the first netlist, recorded in ``runs/``.
   * - DR-9
     - The locked ``cells`` figure of 96,000 lets a netlist of up to 144,000 cells pass the size check.
     - medium
     - Not changed. The figure is twice the planned 48,000 instances on purpose, since synthesis settings alone move
       the count by half. ``LANES`` is set from the first synthesis count.
     - First synthesis count in ``runs/`` and the README's targets table.
   * - DR-10
     - A tree with 380 ps insertion and 95 ps skew could pass sign-off, whose latency and skew figures leave out the
       macros' clock pins.
     - medium
     - Not changed in the limits. Our clock report measures insertion and skew at every sink including the macros,
       the slew at every clock-tree pin and the M6/M7 share, and fails ``make signoff`` when one is over.
     - Clock report in ``make signoff``.
   * - DR-11
     - Two lanes need about 400 um2 of scan flops, 40 to 100 um2 of hold buffers and 150 um2 of logic, 70 to 77% of a
       14 um channel after halos.
     - medium-low
     - Channels start at 20 um and follow the placed area.
     - Per-channel placed density in the floorplan check and ``runs/``.
   * - R2-1
     - The sweep sent the value before decay to the output, so the port carried 64 where the bank kept 56, against the
       requirement that the decayed grid is streamed.
     - high
     - The output gets the decayed word that is written back. Interface, model and RTL say the same.
     - Bench run ``frames``: every beat compared with the model, which decays before it outputs.
   * - R2-2
     - A second core reset during the configuration copy cleared registers 0 to 3 after they were sent, the valid flag
       was already clear so the ring sent only 4 to 7, and the flag rose over four reset values. A short reset on the
       last copy could make this permanent.
     - high
     - One received bit per configuration register in the core, cleared by its reset. The valid flag is the AND of
       them, and the ring re-sends everything while it sees the flag clear.
     - Bench run ``resets``: core reset of minimum length in each cycle of a copy pass, register read-back through
       the ring and triangle behaviour checked against the model.
   * - R2-3
     - The asynchronous clear of the reset synchronizer dropped ``tri_tready`` and ``grid_tvalid`` through gates between
       clock edges, inside the neighbours' setup window, with 115 ps left for the clear, a gate and 240 um of wire.
     - high
     - Reset assertion and release are both synchronized through three plain flip-flops, and logic reset and the
       handshake outputs come from that registered reset. The minimum reset is four cycles of the domain clock.
     - Bench run ``resets`` (outputs change only at clock edges, no transfer after the reset takes effect); sign-off
       crossings check of the reset synchronizers.
   * - R2-4
     - A clear command with 100 triangles in the FIFO and a stamp in flight had no defined order: erase them, or clear
       and then apply them, and an in-flight stamp could write an old word over a zero.
     - medium
     - A clear takes ``tri_tready`` low at once and starts only when the FIFO, the pipeline and the replay queue are
       empty and no sweep runs or waits. Triangles accepted before the command are applied first.
     - Bench run ``ring``: clear against a stream of triangles, against a waiting sweep, and a second clear during a
       zero pass, each checked against the model.
   * - P-1
     - Found by our four-state reset run. Both resets asserted together at their minimum lengths: the core reset ends
       about 17 ns in, before the ring reset takes effect at about 38 ns, so the core takes copies from a ring copier
       whose state is still unknown, and its received bits and valid flag can be set over garbage.
     - medium
     - At power-up, or whenever both are asserted, ``core_rst_n`` stays low until ``ring_rst_n`` has been low for four
       ``ring_clk`` cycles (interface, Resets). A core reset alone, with the ring running, needs no such wait.
     - ``make reset-sim`` on the RTL and on the netlist, from an unknown start.
   * - R3-1
     - Two sign-off mutants survived the bench. One holds the FIFO macros' enable at 1, so both halves are read in
       every idle cycle. The other drops the last-row term from the walker's step, so the walker's registers move once
       more as it goes idle. Neither changes a port, and the second reaches no macro pin either.
     - low
     - No RTL change. The ``workload`` run now holds the peak rate of two cycles a stamp on one-stamp, four-stamp and
       mixed 1 x 1 to 3 x 3 stamp boxes. A bench top of our own, ``ogm_tb_macros``, binds a monitor to each FIFO macro
       and requires one write and one read for each accepted triangle, as the FIFO's power budget assumes
       (specification, Power). Sign-off's bench must not reach inside the design, so both remain sign-off survivors
       (28 of 30 caught). By reasoning, the walker mutant is equivalent at the ports: its step differs only in the
       cycle where ``finish`` is high, in which the next triangle's load overwrites every register the step touches,
       or the walker goes idle and the next load overwrites them.
     - ``make sim-macros`` (in CI) passes and fails in all six runs on a copy with the enable tied to 1. Bench run
       ``workload`` fails on a walker that issues an empty stamp after each triangle. ``make mutant-lockstep`` runs the
       walker mutant beside the RTL (18 runs, six tests at three seeds, 1,431,852 core cycles) and found no difference
       at the ports or at any macro pin (run r09); ``make mutant-lockstep-fails`` fails on two mutants that do differ.
   * - R3-2
     - From a random start state, assertions in the hazard, sweep and FIFO units fired at the first edges of a run,
       before the synchronized reset had taken effect, so random-start runs could not use them.
     - low
     - Each unit's assertions wait, in simulation-only code, until ``rst`` has been high at three edges in a row (the
       reset synchronizer's depth) and then hold from the first cycle after reset. The design is unchanged.
     - ``make reset-sim-random`` (reset bench on the RTL from three random starts, in own checks) passes;
       ``make reset-sim-random-fails`` shows a hazard queue with a wrong reset value tripping its assertion.
   * - R3-3
     - The top Makefile named the equivalence tool in its variables, and the port strip for the equivalence reference
       was a dense one-line program.
     - low
     - The variables are named by their step, every tool name stays in ``tools/``, and the port strip is a short script
       there that stops on a port the netlist lacks.
     - ``make equivalence`` in CI with the new script; ``make tool-names`` in CI fails on any tool name outside
       ``tools/``, and ``make tool-names-fails`` shows it failing on a planted name.
   * - ECO-1
     - The pending command needs new ``ring_clk`` flops and the overrun-clear pulse a new ``core_clk`` flop. Sign-off's
       frozen clock tree counts an added flop, and the plan listed only removed cells, so the ECO run would fail.
     - medium
     - The removed cells and the added flops, the spare ones too, are listed under ``except`` by name with the reason.
     - Whole ECO sign-off run (``frozen``: 91 added sinks and 8 removed cells allowed, 0 moved) and the clock report
       of the ECO layout (run r10).
   * - ECO-2
     - The new cones sit under the clock branches to the south clusters, and the router moves neighbouring wires and
       trunks whatever their wire type, while the frozen clock tree compares only cells, places and sinks. A moved
       trunk would pass with changed insertion, against 4.6 ps of hold slack at FF.
     - medium
     - The changed nets are routed in a session of their own in which every other net, the clock nets included, is
       special wiring, and the result is spliced back. New cells take free sites clear of release wires on M1 and M2.
       The clock report is compared with release 1.0, and hold at FF is signed off in both modes.
     - Run r10: 244 nets rerouted (listed in ``build/eco1/pnr/eco1_edit.txt``), every other net's wiring unchanged, clock
       report and whole ECO sign-off run.
   * - ECO-3
     - At a count of 255, software writes ``CONTROL`` = 0x02 and reads ``OVERRUN_COUNT`` at once. It reads 255 for
       several hundred ns, which looks like a new saturated count or a clear lost to a ring reset.
     - medium
     - ``STATUS`` bit 3, overrun clear pending, built like bit 1 from pending and held bit 1 with its own wait for the
       second status copy.
     - Bench run ``commands``: bit 3 polled from the write until it falls, then the count read 0, or 1 with a pulse
       ignored at the clear's edge.
   * - ECO-4
     - A write at ring edge n, the take at n + 1 while the ring reset takes effect: the reset clears ``loaded`` and
       the request before the request rises, and the clear is lost. The plan's reason was also wrong, since the held
       item is reloaded during reset.
     - low
     - The rule is that a command whose request has not risen is dropped. The interface gives the edges: a reset
       taking effect at n + 1 or earlier drops the command, at n + 2 or later it completes, because the ring
       registers are reset one edge after the ports and the core delivers a risen request within three core cycles.
     - Bench run ``commands``: ring resets taking effect at n to n + 4.
   * - ECO-5
     - Spare flops with tied clocks cannot be used under a frozen tree, since using one adds a sink and a leaf load in
       a later metal-only fix, against 4.6 ps of hold slack at FF.
     - low
     - The spare flops hang on the nearest leaf net of the plain ``core_clk`` or ``ring_clk`` tree, with D tied. They
       are added sinks and the clock report covers them.
     - Clock report of the ECO layout and hold at FF in the ECO sign-off run (run r10). ``make eco1-spares`` checks
       on the routed layout that each spare flop's clock is a leaf of the ungated tree that clocks the release
       register nearest to its cluster, and that D and every spare input sit on the cluster's tie net (run r17).
       ``make eco1-spares-sim`` shows every spare flop clocked and every spare output at its tied value in
       simulation (run r21).
   * - R4-1
     - Sign-off's DRC reads 77 of the 384 windows of a draw, and release 1.0 rests on four draws, which read 163
       distinct windows and left 221 unread.
     - medium
     - On the release 1.1 layout the drc check runs under as many seeds as it takes, each with its own ``--out``, until
       every window has been read once. ``scripts/drc_windows.py`` finds each draw's windows from its window files.
       Sign-off's draws favour windows by their standard cells and take a window with no cell about once in
       48 draws, so the seeds are chosen from listings of each draw's windows: 90 full draws read all 384
       windows, each clean (run r16), and ``signoff/pending`` is empty. As extra cover,
       ``make eco1-drc-clips`` runs the platform's deck on a flat clip of every window, counting as
       sign-off's check does in the windows that both read, and the latch-up rule, which a clip cannot judge, is
       measured on the whole GDS by ``make eco1-latchup``.
     - Runs r11, r13, r14, r15 and r16; ``make eco1-drc-clips-fails`` fails on a 10 nm bar on M3,
       ``make eco1-latchup-fails`` on a 70 um band with its taps removed, and ``make drc-windows-fails`` on a window
       file split between two windows and on a draw whose markers lie outside its window.
   * - R4-2
     - The aged timing reports were not among the views, so ``make signoff`` did not build them, and each excerpt
       showed a single path.
     - low
     - The four reports are views of each release. Each mode's SS excerpt shows its worst setup and worst hold path,
       and each FF excerpt its worst hold path.
     - ``make views`` and ``make eco1-views``; excerpts in ``runs/excerpts`` of runs r08 and r12.
   * - R4-3
     - The review table and the README cited a lockstep run of the walker's surviving mutant that was not in the
       repository.
     - low
     - The run is ``make mutant-lockstep``, with the mutation as a patch applied to a copy at build time, outside CI.
     - Run r09 (18 runs, no difference); ``make mutant-lockstep-fails``.
