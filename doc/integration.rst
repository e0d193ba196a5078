Integration notes
=================

The mapper is one flat hard block, ``ogm_mapper``, placed four times in the accelerator, once for each sector. These
notes cover what the chip needs to know to place, clock, reset, power and time it. The ports and registers are in
:doc:`interface`. Figures name the run of the layout they were measured on and the make target or sign-off check
that measured them. The layout of release 1.0 (run r08, built from a fresh clone) is byte for byte that of run r06,
so the r06 figures hold for it.

Views
-----

``make views`` writes the hand-off views of the final layout into one folder (``build/views``). Every view is
written from the same routed database and the same parasitics.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``ogm_mapper.gds``
     - the layout. The two FakeRAM macros, ``fakeram_256x128`` and ``fakeram7_128x64``, are streamed as empty cells
       under their own names, because the kit ships no layout for them. The chip's GDS merge must supply their
       layouts. Sign-off checks the block's wires against the macros' pins but nothing inside the two cells
       (DRC of run r07 on the layout of run r06).
   * - ``ogm_mapper.lef``
     - abstract: outline, signal pins, power straps and obstructions, with ``SYMMETRY X Y``
   * - ``ogm_mapper_SS.lib``, ``ogm_mapper_FF.lib``
     - timing model of the block as one cell, at the aged slow corner and the fast corner
   * - ``ogm_mapper.v``
     - the routed netlist with the scan flops and chains, without filler cells
   * - ``ogm_mapper.spef``
     - parasitics of the routed layout. The kit has one set of extraction rules, so the file serves every corner.
   * - ``ogm_mapper_func_SS.sdc``, ``ogm_mapper_func_FF.sdc``, ``ogm_mapper_shift_SS.sdc``,
       ``ogm_mapper_shift_FF.sdc``
     - the block's constraints for each mode and corner, written out as plain SDC
   * - ``ogm_mapper_scan.stil``
     - the scan chains for test generation (STIL ``ScanStructures``)
   * - ``ogm_mapper_clock_report.txt``
     - the clock report of the final layout, as ``make clock-report`` writes it
   * - ``ogm_mapper_timing_func_SS.rpt``, ``ogm_mapper_timing_func_FF.rpt``, ``ogm_mapper_timing_shift_SS.rpt``,
       ``ogm_mapper_timing_shift_FF.rpt``
     - the aged timing reports of each mode: setup and hold at SS with the aging derates, hold at FF, as
       ``make timing-reports`` writes them

The folder ``work/`` beside them holds the logs and the timing reports of the sessions that wrote the views. It is
not part of the hand-off.

Timing model
~~~~~~~~~~~~

Each Liberty file holds one cell, ``ogm_mapper``, in ps and fF. Inputs carry setup and hold arcs against their clock
pin, outputs carry clock-to-output arcs, and each clock pin carries its tree's insertion as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs. The model is written from the flow's constraints, which are those of ``func`` with
``scan_en`` left free, so the scan ports and ``scan_en`` have arcs as well. The input drivers are left out of it.

The setup and hold arcs already contain the block's clock tree and the grade's derates at that corner (late 1.113 on
cells at SS with aging, early 0.95, 1.03 more on the late capture clock). A timer does not derate timing checks, so
the chip reads them as written. The clock-to-output arcs are nominal delays. The chip must apply the grade's derates
to the block's instance as to any other cell, as the derate lines in the SDC views do. Its clock-to-output times then
agree with the layout's within the margin of the model check below.

Each corner's model and constraints are written in a session of their own, with that corner's libraries alone loaded
(``flow/views.tcl``). With both corners loaded, the fast model would take the slow corner's clock-to-output times,
which hides hold misses at the chip. The model check below compares each corner's model with the layout timed at that
corner alone.

The block's worst internal hold slack at FF is +4.6 ps in both modes, with the 10 ps hold uncertainty of the
specification already taken (runs r08 and r12); the worst path runs on a scan input between two registers of the
output stage. The model holds no internal path, so a chip that times the block through its model does not see it.
Timed flat, with the block's netlist and SPEF inside the chip's, a block's internal hold has been seen to read a few
picoseconds worse than when the block is timed alone. ``make flat-timing`` times the views' netlist and SPEF in both
modes, setup and hold at SS and hold at FF, alone and as the one instance of a chip wrapper (``read_spef -path``, the
view's constraints moved under the instance), with each clock pin driven by its own ``BUFx12f`` whose load takes the
pin's transition up to 58 ps. Between registers of one tree nothing moved: hold at FF read +4.96 ps for release 1.0
and +4.89 ps for release 1.1 at every load (run r20, against +4.6 ps from sign-off's own extraction), because the
clock pin lies on the common path of every such pair. Paths between the two trees in ``shift`` do lose slack, as
described under `Shift mode`_. The check does not model the chip's own tree or constraints, so a flat check at the
chip should still confirm these paths.

The model leaves out every exception that ends at a clock or passes a pin. These are the one-period bounds on the
crossings between ``core_clk`` and ``ring_clk``, the hold exclusions between the two clocks, and the bound on the
reset inputs. The crossings lie inside the block and are signed off there. At the chip, the reset pins must be held
to their bound by the chip's own constraints (see `Resets`_).

Model check
~~~~~~~~~~~

``make model-check`` compares the written model with the routed layout at SS and FF. For six inputs and six outputs
on three edges, the layout is timed with its parasitics and the flow's constraints, and the model is timed from the
written Liberty and LEF by a separate timer, with the same clocks, 20 ps input transition, 5 fF output load and zero
port delays. Clock uncertainty is set to zero on both sides, since the model leaves it to the chip. The check compares
the setup and hold requirement of each input and the late and early clock-to-output time of each output.

The margin is 10 ps, and every figure must lie within it. We derive it as follows.

- The setup and hold figures of the inputs agreed within 0.4 ps and the early output figures within 0.5 ps in run r06
  (``make model-check``). That is the interpolation between table points.
- The late output figures of the model read 4.7 to 5.3 ps short of the layout's on the ``core_clk`` outputs and 5.1
  to 8.2 ps short on the ``ring_clk`` outputs (run r06, ``make model-check``). The block's late clock path is derated
  by 1.03 more than its data path, and the chip derates the whole clock-to-output arc as data. The model is therefore
  up to 5.3 ps optimistic on the late clock-to-output time of a ``core_clk`` output and up to 8.2 ps on a ``ring_clk``
  output. The ``core_clk`` outputs have at least 198.0 ps of setup slack at SS and the ring outputs more than 4.7 ns
  (run r06, ``make timing-reports``), so we leave this as it is rather than derate the model's outputs by hand.
- 10 ps passes that residual, with 1.8 ps to spare on the ring outputs at SS, and is about 1% of the core period and
  the same as the hold uncertainty. The faults the check is meant to catch were larger in run r05, the last run on
  which we measured them. A model of the other corner was 20 to 225 ps off on all but two of the figures and 66 ps or
  more on every output, and a model timed without the derates was 8 to 57 ps off on the outputs. These faults were
  not repeated on run r06. A model of another layout is off by whatever that layout's port paths moved.

``make model-check-fails`` adds 25 ps to the setup arc of ``tri_tvalid`` in a copy of the SS model, and requires the
check to fail on that arc and no other. In run r06 it failed on that arc alone, which read 25.0 ps off the layout's.
Both targets run in under half a minute.

Outline and pins
----------------

- The outline is a rectangle of 238.14 x 158.76 um, wider east to west (run r02). It is fixed at RTL freeze and given
  in the README with the run that measured it.
- Signals use M1 to M7. Every signal pin lies on the die edge. The pins below are read from the abstract of run r06
  (``make views``).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - position (um from the south-west corner)
   * - west
     - ``tri_tvalid``, ``tri_tready``, ``tri_tdata[127:0]``, ``frame_sync``
     - M4 and M6
     - y 46.6 to 63.5
   * - north
     - ``grid_tdata[255:0]``, ``grid_tvalid``, ``grid_tready``
     - M5
     - x 27.7 to 210.7, ``grid_tdata[32p+31:32p]`` and ``grid_tdata[32p+159:32p+128]`` above channel p
   * - north
     - ``grid_tlast``
     - M7
     - x 124.1
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``,
       ``ring_out_data[7:0]``
     - M5 and M7
     - x 47.3 to 50.2
   * - south
     - ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en``
     - M5 (``scan_in[8]`` and ``scan_out[8]`` on M7)
     - x 19.1 to 211.4, each core chain's ends near its strip
   * - south
     - ``core_rst_n``
     - M5
     - x 214.4
   * - south
     - ``core_clk``
     - M7
     - x 236.1, 2 um from the south-east corner

Orientations
------------

The abstract allows R0 and the flips about either axis. Each edge keeps its pins on layers of that edge's routing
direction (M4 and M6 run east to west, M5 and M7 north to south), and the rows and the M9 straps keep their
direction. A quarter turn would put the west pins on layers that run along the edge, so the block is never rotated
by 90 degrees.

.. list-table::
   :header-rows: 1

   * - orientation
     - triangle pins
     - grid pins
     - ring, scan and reset pins
     - ``core_clk``
   * - R0
     - west
     - north
     - south
     - south-east corner
   * - MX (flipped north to south)
     - west
     - south
     - north
     - north-east corner
   * - MY (flipped east to west)
     - east
     - north
     - south
     - south-west corner
   * - R180
     - east
     - south
     - north
     - north-west corner

The outline is a whole number of row pairs high (588 rows of 0.27 um), so a flipped block keeps the rails' order on the
chip's row grid. With MX and R180 side by side and R0 and MY above them, for example, the four ``core_clk`` pins meet
at the centre of the group, and the grid and triangle pins face outwards.

Clocks
------

- ``core_clk`` is 938 ps and ``ring_clk`` 10 ns. They are asynchronous, and the block carries its own synchronizers.
- The crossings assume that ``ring_clk`` is much slower than ``core_clk``. After a core reset the core waits 64 core
  cycles before its first status copy, so that the ring side has dropped any request that was open, which holds for a
  ``ring_clk`` period of up to 14.8 ns.
- The block's clock tree starts at ``core_clk`` with its root buffer at the pin, in the south-east corner. A trunk on M7
  and M6 runs to an H-tree that feeds the four channels and the south band. ``ring_clk`` has a small tree of its own
  near the south pins, behind a chain of ten buffers at its root (see `Shift mode`_).

The tree as built, from the clock report of run r06 (written by ``make views`` as ``make clock-report`` writes it,
every register and macro clock pin, with the grade's derates and a ``BUFx4`` driving the pin):

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` insertion, early to late
     - ``core_clk`` skew
     - ``ring_clk`` insertion
     - worst clock transition
   * - SS (aged)
     - 207.1 to 297.6 ps
     - 38.7 ps
     - 237.5 to 294.5 ps
     - 41.7 ps
   * - TT
     - 163.9 to 219.5 ps
     - 25.6 ps
     - 182.6 to 213.0 ps
     - 30.1 ps
   * - FF
     - 141.1 to 186.8 ps
     - 20.2 ps
     - 151.9 to 176.9 ps
     - 28.4 ps

The ``ring_clk`` tree has 1.1 ps of skew at SS and 1.0 ps at TT and FF in the same report. The mean insertion over the
registers is 246.6 ps at SS and 167.6 ps at FF for ``core_clk``, and 263.5 ps at SS and 164.5 ps at FF for
``ring_clk``, with the pin driven by an ideal edge (``make views``, run r06). The clock report drives the pin with a
``BUFx4``, which gives about 20 ps of transition there, and the model's clock-tree arcs give the insertion for any other
transition. The transition at each clock pin must stay within 60 ps, the grade's limit on clock nets.

The port budgets count from the mean arrival at the block's registers, for each clock on its own tree. The spine must
therefore deliver ``core_clk`` to each instance such that the pin's arrival plus the block's mean insertion matches the
clock of the chip's registers that talk to that instance, and any difference counts against the port budgets below.
The same holds for ``ring_clk`` and the ring's registers. The four instances need no balancing against each other
unless the chip passes data between them on ``core_clk``.

Shift mode
~~~~~~~~~~

In scan shift one test clock, ``scan_clk`` at 10 ns, drives both the ``core_clk`` and the ``ring_clk`` pin, and every
port, ``scan_en`` included, is timed against it. The chip must drive both pins of an instance from the same test
clock source with matched arrival at the two pins, since the block's shift constraints take them as one clock with no
skew between the pins. A mismatch between the pins adds to the block's own skew on the paths between the two trees
(for example the synchronizers of the configuration handshake) and on the ring ports.

The two pins' drivers are not a common path for these paths, so the grade's derates act on each of them apart. In
``make flat-timing`` (run r20) each pin had its own ``BUFx12f``, and the worst shift hold at SS, from
``u_config.status_data[11]`` on the core tree to ``u_regs.triangle_shadow[11]`` on the ring tree, fell from +12.0 ps
with ideal pins to +10.7 ps at 8 ps and +4.1 ps at 58 ps of pin transition (release 1.1). The slower edge lengthens
each driver and each tree's first buffer, and the late derate on the capture side and the early one on the launch side
turn that into skew. In shift the chip should therefore drive both pins of an instance from one net with a sharp edge,
or time its two drivers against the 10.2 ps of shift hold slack at SS that sign-off reads with the constraints'
driving cell (run r12).

Inside the block the ``ring_clk`` tree is delayed at its root by a chain of ten ``BUFx4`` buffers, so that its mean
insertion at SS matches that of the ``core_clk`` tree. In run r06 the mean clock arrival at SS was 267.9 ps on the ring
tree and 258.0 ps on the core tree (sign-off, clocks check). The shift rows of the clock report take both trees as
one ``scan_clk`` tree, with 207.1 to 297.6 ps of insertion and 38.7 ps of skew at SS (run r06), and the layout's hold
repair covers the paths between the trees in shift. Shift hold passed with 11.8 ps of slack at SS and 4.6 ps at FF
(run r06, sign-off slack check). Every port timed against ``scan_clk`` had at least 4,376.9 ps of setup slack at SS
and 6.9 ps of hold slack at FF in shift (run r06, ``make timing-reports``).

In ``func`` the two clocks stay asynchronous, and the delay only lengthens the insertion of ``ring_clk``, which the
model's clock-tree arcs on that pin carry. The ring ports' budgets count from the mean arrival of the ring tree, so
they are unchanged, and the chip's ring registers are balanced against the ``ring_clk`` pin's arrival plus that mean
insertion as above.

Resets
------

- Both resets are synchronized inside the block on assertion and release, so they may be driven from any domain.
  Each must be held low for at least four cycles of its own clock with that clock running.
- When both resets are asserted together, as at power-up, ``core_rst_n`` must stay low until ``ring_rst_n`` has been
  low for four ``ring_clk`` cycles (:doc:`interface`, Resets).
- A ring reset of one node drops the bytes that arrive while it is in effect, but the bytes that the node forwarded
  before cannot be recalled, and a packet has no start marker. A packet cut this way leaves the node and the nodes
  after it out of step, and a write can land on the wrong register, for example a grid clear in another mapper. So
  ``ring_rst_n`` of one node may be asserted only while no packet is on the ring, from before the pin falls until the
  reset has ended. Otherwise the ring master and every node are reset together.
- A core reset ends a sweep without ``grid_tlast``, so the grid consumer must be reset with ``core_rst_n``.
- Each reset pin is sampled only by the first flop of its synchronizer, within one core period (938 ps) of the pin.
  The chip must hold its own path to the pin to that bound with the same ``set_max_delay -ignore_clock_latency``, and
  needs no hold check on it.

Port timing
-----------

Inputs are budgeted to arrive 420 ps after the clock at the block's registers and outputs to be needed 375 ps before
the next edge, both counted from the mean arrival of the block's clock tree. Ring ports have 5 ns each way. Every
output comes from a flip-flop, with only buffers and inverters after it (one inverter restores the scan flop's inverted
output). Inputs pass a buffer at the pin and a few gates before their first register, 13 cells with repair and hold
buffers on the worst ``tri_tvalid`` path (run r06, ``make timing-reports``). In scan shift every port has 5 ns against
``scan_clk``.

Worst slack of each port group in ``func``, from the timing reports of run r06 (``make timing-reports``, setup at SS
with aging, hold at FF):

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - setup slack (SS)
     - hold slack (FF)
   * - ``tri_tvalid``
     - ``core_clk``
     - 420 ps in
     - 43.9 ps
     - 11.1 ps
   * - ``tri_tdata``
     - ``core_clk``
     - 420 ps in
     - 241.3 ps
     - 6.8 ps
   * - ``frame_sync``, ``grid_tready``
     - ``core_clk``
     - 420 ps in
     - 78.4 ps
     - 9.0 ps
   * - ``scan_in``
     - both
     - 420 ps in, 5 ns for ``scan_in[8]`` (``func``)
     - 253.6 ps
     - 10.8 ps (``scan_in[7]``)
   * - ``tri_tready``, ``grid_tvalid``, ``grid_tlast``, ``grid_tdata``
     - ``core_clk``
     - 375 ps out
     - 198.0 ps
     - 33.1 ps
   * - ``scan_out``
     - both
     - 375 ps out, 5 ns for ``scan_out[8]`` (``func``)
     - 313.0 ps
     - 24.0 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 5 ns in
     - 4,365.4 ps
     - 9.5 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 5 ns out
     - 4,784.0 ps
     - 57.3 ps

``scan_en`` is held low by case analysis in ``func`` and has no path there.

Timing reports
~~~~~~~~~~~~~~

``make timing-reports`` times the routed layout with its parasitics in both modes, exactly as the mode constraints and
the grade set them at each corner: setup and hold at SS with the aged derates, and hold at FF with the capture-clock
derate. Each report holds the summary by clock group, the worst paths of each group in full with their clock paths,
the worst slack of every port and the worst port paths in full. All four take under half a minute together. Our
reports use the router's extraction, and sign-off extracts afresh. Worst slack of each mode in run r06:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - ``make timing-reports``
     - sign-off (slack check)
   * - ``func``
     - setup, SS
     - 32.0 ps
     - 48.4 ps
   * - ``func``
     - hold, SS
     - 14.7 ps
     - 14.1 ps
   * - ``func``
     - hold, FF
     - 5.0 ps
     - 4.6 ps
   * - ``shift``
     - setup, SS
     - 891.1 ps on the reset bound, 4,376.9 ps on ``scan_clk`` paths
     - 891.3 ps on the reset bound
   * - ``shift``
     - hold, SS
     - 10.1 ps
     - 11.8 ps
   * - ``shift``
     - hold, FF
     - 5.0 ps
     - 4.6 ps

Scan
----

There are nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` in the ``core_clk`` domain and ``scan_in[8]`` to
``scan_out[8]`` in the ``ring_clk`` domain, with ``scan_en`` shared. The scan flip-flop has only an inverted output, so
each chain inverts once per flip-flop. In run r06 the core chains hold 1,414 or 1,415 flip-flops and the ring chain
98 (``make views``), so chains 1 to 7 invert from input to output and chains 0 and 8 do not.

``ogm_mapper_scan.stil`` gives each chain's ports, length, clock pin, inversion and cells from scan input to scan
output. It is read from the routed netlist, and ``make views`` fails where that order differs from the one that the
placement stage stitched. A cell marked ``!`` holds the complement of the cell before it.

``make stil-sim`` reads the STIL file as a test tool would. After both resets it shifts four random patterns into the
views' netlist, checks every cell's stored value against the file's order and inversion marks, captures with one edge
of ``scan_en`` low and checks the unloaded bits against the cells' captured values. It passed on both releases, 45,668
bits loaded and as many unloaded (run r19). It runs at zero delay, so it says nothing of shift or capture timing,
which sign-off times in ``shift`` and ``func`` mode.

Power
-----

- VDD and VSS are pins on M9 only: straps 1.6 um wide running north to south, 44 for VDD with their left edges at
  x = 1.63 + 5.4k um (k = 0 to 43) and 43 for VSS at x = 4.33 + 5.4k um (k = 0 to 42). The VDD straps run from
  y 1.07 to 157.69 um and the VSS straps from y 1.04 to 157.72 um, the three westmost from 1.07 um (abstract of
  run r06). Inside, M8 lines 64 nm wide and via stacks join them to the cell rails and to the macros' supply pins
  (specification, Power). The chip's grid joins the straps on M9 at the north and south edges or from the pad layer
  above.
- The sign-off budget counts 3 mW for each grid bank and 1 mW for each FIFO macro on top of the cells' power. Sign-off
  put the block at 84.46 mW on the bench's workload at TT, 56.13 mW of it in the macros (run r06, power check).
- Static IR drop is held within 2% on each rail. Sign-off measured 0.77% (5.38 mV) on VDD and 0.71% (4.99 mV) on VSS
  in run r06 (IR drop check), with ideal supplies on every M9 strap, so 1.23% (8.6 mV at 0.70 V) is left for the
  chip's grid from its supply up to the block's straps.

Estimates
---------

The two macros, ``fakeram_256x128`` and ``fakeram7_128x64``, have typical views only. Their timing carries a derate of
1.10 late (1.166 with aging at SS) and 0.90 early in place of a slow and a fast view, and their power is what their
Liberty and the sign-off budget give. Every figure that involves a macro path is therefore an estimate: the setup
slack to and from the macros (507.2 ps at SS), their hold slack (79.4 ps at SS, 10.0 ps at FF, run r06,
``make timing-reports``), the power and the IR drop. The macro paths are registered at the macro edge on both sides
inside the block, and no port path passes a macro, so the model's port arcs do not rest on the macro views.

Release 1.1 (ECO 1)
-------------------

Release 1.1 is the ECO layout of release 1.0 (see the specification, ECO 1). Ports, pins, pin order, outline, clock
tree and the place of every release cell are those of release 1.0, so the floorplan, pin and clock notes above hold
for it. ``make eco1-views`` writes its hand-off views, under the same names as above, into ``build/eco1/views``, and
``make eco1-own-checks`` runs our own checks on it.

Changed registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - register
     - release 1.0
     - release 1.1
   * - 0x01
     - ``CONTROL``
     - bit 0 clear command
     - bit 0 clear command, bit 1 overrun clear
   * - 0x05
     - ``STATUS``
     - bits 0 to 2
     - bit 3 overrun clear pending added; bit 1 follows grid clears only
   * - 0x09
     - ``OVERRUN_COUNT``
     - wraps at 256
     - holds at 255, cleared by ``CONTROL`` bit 1

Software that polls ``OVERRUN_COUNT`` writes ``CONTROL`` = 0x02 after reading it, and waits for ``STATUS`` bit 3 to
fall before it reads the count again. Release 1.0 ignores bit 1 and reads bit 3 as 0, so the same software runs on
both releases, with a wrapping count on 1.0.

New cells
~~~~~~~~~

The ECO removed eight cells of the release (six gates and two inverters of the replaced cones) and added 730: the new
logic with its tie cells (80), five repair buffers and 645 spare cells. It added five registers, none of them on a
scan chain: ``u_regs.command_pending[1:0]`` and ``u_regs.overrun_wait[1:0]`` on ``ring_clk``, and
``u_config.overrun_clear`` on ``core_clk``. The scan views of release 1.0 therefore hold for 1.1.

Spare cells
~~~~~~~~~~~

Each cluster ``spare_NN`` holds ``spare_NN_inv_0`` and ``_1`` (``INVx2``), ``_nand2_0`` and ``_1`` (``NAND2x1``),
``_nor2_0`` and ``_1`` (``NOR2x1``), ``_aoi21_0``, ``_aoi22_0``, ``_oai21_0``, ``_oai22_0``, ``_mux_0``
(``AO22x1``), ``_xor2_0`` and ``_flop_0`` and ``_1`` (``DFFHQNx1``), R cells apart from the flip-flops, which
are L, and
``spare_NN_tie`` (``TIELOx1``), whose net ``spare_NN_tie_lo`` ties every input and each flip-flop's D. Outputs are
open. The flip-flops are clocked from the leaf net named below, which a later metal-only fix can keep. The place is
where the cluster was seeded; its cells lie on the nearest free sites clear of the release wiring, within 12 um. The
list comes from the ECO stage's log (``build/eco1/pnr/eco1_edit.log``). Clusters 00 to 03 sit in lane channels 0 to 3.
``make eco1-spares`` (``scripts/spare_cells.py``, part of ``make signoff``) checks the routed ECO layout against this
table and the specification: the mix of each of the 43 clusters, every cell placed within 12 um of its cluster's
place, each tie net driven by its own tie cell alone and reaching every input and D pin of its cluster and nothing
else, every output open, and each flip-flop's clock on the table's leaf net, which must be a leaf of the ungated
``core_clk`` or ``ring_clk`` tree and clock the release register nearest to the cluster's place.
``make eco1-spares-fails`` takes one NOR2 input off its tie net, moves one spare flip-flop to the leaf net of a
cluster 215 um away and another to the output of a clock gate in a copy of the layout, and names another leaf net for
one cluster in a copy of this table. It requires the check to fail on each of these (eight faults) and on nothing
else.

``make eco1-spares-sim`` (``tb/ogm_spare_tb.sv``, part of ``make signoff``) simulates the ECO's views netlist from an
unknown state with both clocks running after the resets, and requires every spare cell's open output to hold its
value with all inputs low: 0 on the tie cells, AO22 and XOR2 gates, 1 on the others and on each flip-flop's QN. It
passed on all 645 (run r21). Its failing case leaves one NOR2 input and one flip-flop's clock open.

.. list-table::
   :header-rows: 1

   * - cluster
     - place (um)
     - clock leaf net of its flip-flops
   * - ``spare_00``
     - 29.8, 107.7
     - ``clknet_leaf_52_clock_tap_channel0_net``
   * - ``spare_01``
     - 89.3, 107.7
     - ``clknet_leaf_24_clock_tap_channel1_net``
   * - ``spare_02``
     - 148.8, 107.7
     - ``clknet_leaf_6_clock_tap_channel2_net``
   * - ``spare_03``
     - 208.3, 107.7
     - ``clknet_leaf_26_clock_tap_channel3_net``
   * - ``spare_04``
     - 51.8, 14.7
     - ``clknet_leaf_3_ring_clk``
   * - ``spare_05``
     - 75.1, 11.4
     - ``clknet_leaf_28_clock_tap_south1_net``
   * - ``spare_06``
     - 90.7, 11.4
     - ``clknet_leaf_36_clock_tap_south1_net``
   * - ``spare_07``
     - 111.2, 12.4
     - ``clknet_leaf_77_clock_tap_south1_net``
   * - ``spare_08``
     - 131.0, 12.3
     - ``clknet_leaf_39_clock_tap_south2_net``
   * - ``spare_09``
     - 150.7, 12.4
     - ``clknet_leaf_80_clock_tap_south2_net``
   * - ``spare_10``
     - 52.1, 29.8
     - ``clknet_leaf_31_clock_tap_south0_net``
   * - ``spare_11``
     - 71.1, 30.5
     - ``clknet_leaf_10_clock_tap_south1_net``
   * - ``spare_12``
     - 90.5, 30.8
     - ``clknet_leaf_47_clock_tap_south1_net``
   * - ``spare_13``
     - 110.9, 31.1
     - ``clknet_leaf_90_clock_tap_south1_net``
   * - ``spare_14``
     - 131.3, 31.5
     - ``clknet_leaf_10_clock_tap_south2_net``
   * - ``spare_15``
     - 152.1, 31.6
     - ``clknet_leaf_53_clock_tap_south2_net``
   * - ``spare_16``
     - 166.8, 28.8
     - ``clknet_leaf_88_clock_tap_south2_net``
   * - ``spare_17``
     - 10.6, 49.7
     - ``clknet_leaf_1_clock_tap_south0_net``
   * - ``spare_18``
     - 90.5, 50.2
     - ``clknet_leaf_48_clock_tap_south1_net``
   * - ``spare_19``
     - 110.3, 51.2
     - ``clknet_leaf_58_clock_tap_south1_net``
   * - ``spare_20``
     - 132.0, 50.3
     - ``clknet_leaf_23_clock_tap_south2_net``
   * - ``spare_21``
     - 150.7, 49.9
     - ``clknet_leaf_65_clock_tap_south2_net``
   * - ``spare_22``
     - 167.9, 52.6
     - ``clknet_leaf_96_clock_tap_south2_net``
   * - ``spare_23``
     - 209.0, 55.1
     - ``clknet_leaf_20_clock_tap_south3_net``
   * - ``spare_24``
     - 31.1, 71.3
     - ``clknet_leaf_27_clock_tap_channel0_net``
   * - ``spare_25``
     - 90.4, 71.2
     - ``clknet_leaf_6_clock_tap_channel1_net``
   * - ``spare_26``
     - 150.0, 71.1
     - ``clknet_leaf_69_clock_tap_channel2_net``
   * - ``spare_27``
     - 209.5, 71.1
     - ``clknet_leaf_60_clock_tap_channel3_net``
   * - ``spare_28``
     - 31.3, 90.8
     - ``clknet_leaf_3_clock_tap_channel0_net``
   * - ``spare_29``
     - 90.9, 90.6
     - ``clknet_leaf_62_clock_tap_channel1_net``
   * - ``spare_30``
     - 150.4, 91.0
     - ``clknet_leaf_36_clock_tap_channel2_net``
   * - ``spare_31``
     - 210.1, 91.1
     - ``clknet_leaf_25_clock_tap_channel3_net``
   * - ``spare_32``
     - 31.1, 110.8
     - ``clknet_leaf_55_clock_tap_channel0_net``
   * - ``spare_33``
     - 90.6, 110.8
     - ``clknet_leaf_66_clock_tap_channel1_net``
   * - ``spare_34``
     - 150.0, 110.9
     - ``clknet_leaf_8_clock_tap_channel2_net``
   * - ``spare_35``
     - 209.2, 110.6
     - ``clknet_leaf_28_clock_tap_channel3_net``
   * - ``spare_36``
     - 30.6, 131.1
     - ``clknet_leaf_15_clock_tap_channel0_net``
   * - ``spare_37``
     - 90.2, 131.3
     - ``clknet_leaf_35_clock_tap_channel1_net``
   * - ``spare_38``
     - 149.7, 131.4
     - ``clknet_leaf_13_clock_tap_channel2_net``
   * - ``spare_39``
     - 207.8, 130.6
     - ``clknet_leaf_3_clock_tap_channel3_net``
   * - ``spare_40``
     - 31.5, 145.9
     - ``clknet_leaf_71_clock_tap_channel0_net``
   * - ``spare_41``
     - 90.6, 147.5
     - ``clknet_leaf_48_clock_tap_channel1_net``
   * - ``spare_42``
     - 149.6, 145.7
     - ``clknet_leaf_62_clock_tap_channel2_net``
