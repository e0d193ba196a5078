Utrecht-OGM mapper: specification
=================================

The mapper turns a stream of triangles in polar bin coordinates into saturating log-odds updates of a 256 x 128
occupancy grid, and streams the decayed grid out once a frame. The accelerator carries four of them, one for each
90-degree sector. The block is hardened flat as ``ogm_mapper`` on ASAP7 at 1,066 MHz (938 ps), with the aged slow
corner (SS, 0.63 V, 100 C) for setup and both SS and FF for hold. The ports, registers and every rule that a test
needs are in :doc:`interface`; this note covers how the block is built.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``ogm_input``
     - AXI4-Stream skid register, triangle numbering, frame pulses
   * - ``ogm_fifo``, ``ogm_sram_fifo``
     - 128-entry FIFO on two ``fakeram7_128x64`` halves, alternating write and read slots
   * - ``ogm_setup``
     - edge equations, orientation, half-cell widening, bounding box clipped to the grid, class filter, two-entry
       triangle queue
   * - ``ogm_walker``
     - steps the stamp over the box, one stamp every two cycles, with no gap between triangles
   * - ``ogm_coverage``
     - tests every cell of the stamp against the three edges and the box, drops empty stamps
   * - ``ogm_hazard``
     - two-entry stamp buffer, in-flight table, bypass select, replay queue, issue arbitration
   * - ``ogm_lane`` (x ``LANES``)
     - lane input register, bypass, saturating add or decay, result register
   * - ``ogm_sram_bank`` (x 8)
     - one ``fakeram_256x128`` with its address, write-data and read-data registers at the macro edge
   * - ``ogm_sweep``
     - frame boundaries, drain, decay sweep, zero pass
   * - ``ogm_output``
     - collects each swept word of the eight banks into four beats of ``grid_tdata``
   * - ``ogm_ring_node``, ``ogm_regs``
     - ring packets and configuration registers in ``ring_clk``, the crossings to the core
   * - ``ogm_clock_gate``, ``ogm_sync``, ``ogm_reset_sync``
     - wrappers of the clock gate cell, the two-flop synchronizer and the reset synchronizer

Setup takes at most one triangle every two cycles and feeds a two-entry triangle queue, so the walker starts the next
triangle in the slot after the last stamp of the one before. Peak rate is one triangle and one stamp every two cycles.

``LANES`` sets the size. A stamp is ``LANES`` x 16 cells, aligned to multiples of ``LANES`` in azimuth and 16 in range,
and maps to one word at the same address in ``LANES`` banks. With ``LANES`` = 8 lane i owns bank i. With ``LANES`` = 4
lane i serves banks i and i + 4 through a 2:1 select on the stamp's lowest azimuth bit, and the two stamps of one word
address are different words. Hazards are therefore keyed on the stamp position {azimuth[7:log2 ``LANES``],
range[6:4]}, never on the word address alone. The value released is given in the README with the first synthesis
count that chose it.

Geometry
--------

Setup forms A_k, B_k and the widened edge value at the centre of the first stamp's origin cell for each edge, with the
orientation sign applied, and the bounding box clipped to the grid. Triangles of a masked class or with an empty box
are consumed and dropped after the first stage. One 17 x 17 multiplier per edge forms A_k dX in one cycle and B_k dY
in the next, each as a partial-product reduction in one stage and the final add in the next.

Every step from cell to cell adds a multiple of 64 to the widened edge value, so only floor(value / 64) is kept, in
28 bits, and the test value >= 0 is unchanged by it. The walker then steps by ``LANES`` A_k per stamp in azimuth and
16 B_k per stamp in range. Inside one stamp the offsets stay below 2^21, so the coverage array clamps the column sums
to +-2^21 with flags for always and never passing, and each cell costs one 20-bit sign test per edge and a box test.
The array tests eight stamp rows per cycle and a stamp in two cycles, which halves its size and still meets the rate of
one stamp every two cycles. No rounding is needed anywhere.

Read-modify-write
-----------------

Even cycles are read slots and odd cycles are write slots at every bank. A flip-flop in the top toggles every cycle and
is 0 in the first cycle after reset. A stamp issued in cycle t goes through six stages.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - what happens
   * - t
     - I
     - address and chip enable at the macro pins, from a register at the macro edge
   * - t+1
     - A
     - macro read, data captured in a register at the macro edge
   * - t+2
     - R
     - lane input register, joined by the stamp's mask, increment and bypass select
   * - t+3
     - M
     - bypass mux, saturating add on covered cells, result register
   * - t+4
     - X
     - write data register at the macro edge
   * - t+5
     - W
     - write at the macro pins, in an odd slot

The macro paths are registered at the macro edge on both sides because the macros' timing views are typical-only
estimates. A slower real macro then eats margin and never the lane's time.

Hazards are decided per stamp position at each read slot, against the stamps issued two cycles earlier (d1) and four
cycles earlier (d2).

- A stamp that matches d1 is issued, and its M stage takes the d1 result register in place of the read data. The loop
  from the result register through the bypass mux and the saturating add back to the result register closes in one
  cycle.
- A stamp that matches d2 and not d1 would read the word before d2 writes it. It is not issued but diverted into the
  replay queue. We keep the one bypass point, so there is no second one from the X register.
- The queue head has priority over the stamp buffer and issues at the first read slot at which it passes the same
  test. A stamp that matches any queued entry is queued behind it, so updates to one word are applied in arrival order.
- The two-entry stamp buffer lets the second entry take the slot of a stamp that was diverted in the same slot, so in
  mesh traffic (stamps A, B, A, B) a diversion rarely costs a slot. At most one stamp is diverted and one issued in a
  slot. The queue has two entries, and the models show that it never holds more than one (see `Replay models`_).
- Each queue entry is allocated, filled and released in that order, never twice without the steps between. The RTL
  carries these rules as assertions.

The replay rules were model-checked before the hazard RTL was written, in two Murphi models (``make model``). Their
findings and what they leave out are in `Replay models`_.

Frames, sweep and clear
-----------------------

The input unit numbers accepted triangles with an 8-bit count. A frame pulse records the count, including a triangle
accepted at the same edge, as a boundary. Two boundaries can be pending, one of them sweeping. FIFO reads stop when the
read count reaches the first boundary, and the sweep starts once the geometry units, the stamp buffer, the replay queue
and the lanes are empty. The sweep issues one decay operation per stamp position through the same pipeline as the
updates (256 at ``LANES`` = 8, 512 at ``LANES`` = 4), with every cell selected, and sends the decayed word that is
written back to the output unit. The output unit holds credits for the words in flight, so ``grid_tready`` low stalls the
sweep and nothing is lost. The zero pass after a reset or a clear command runs the same way with a zero result and no
output.

- The output unit holds three whole addresses (3,072 flip-flops), because a sweep operation takes five cycles from
  issue to result and an address leaves in four beats. Fewer slots would stretch a sweep past 1,024 cycles.
- Sweep operations are issued in odd cycles straight to the banks, and they enter the in-flight table like stamps, so
  stamps that follow a sweep are ordered by the same bypass and replay rules.
- A frame boundary is released, and ``FRAME_COUNT`` incremented, at the sweep's last issue. A frame pulse at that same
  edge is recorded, not counted as an overrun.
- The last issue needs the credit of the slot that address 252 frees when its last beat, beat 1,011 of the sweep,
  enters the output register. By that edge 1,011 beats have been taken. The release counts in the next cycle, so the
  issue comes one or two edges later, at the next odd cycle, and at ``LANES`` = 4 the second half of address 255 is
  issued two edges after that. At most one beat is taken at each edge, so the sweep's last issue finds 1,011 to 1,013
  beats taken at ``LANES`` = 8 and 1,011 to 1,015 at ``LANES`` = 4, whatever ``grid_tready`` does.
- The decay shift is latched when each frame sweep starts.
- A clear waits while any boundary is pending, and a clear command during a zero pass queues a second pass.

Clocks, resets and crossings
----------------------------

``core_clk`` (938 ps) and ``ring_clk`` (10 ns) are asynchronous, and there are no generated clocks. Every flip-flop
has a synchronous reset or none. The reset synchronizers are three plain flip-flops per domain, so the internal reset
is asserted and released on clock edges, and the handshake outputs come from flip-flops. Neighbours therefore never see
a port change between edges. The reset must be held four cycles of its clock, which covers the three synchronizer
stages and one cycle of internal reset, the longest that any pipeline or handshake needs because every flip-flop resets
in one cycle.

The configuration crossing uses dirty bits and a four-phase handshake with two-flop synchronizers on request and
acknowledge, and the data held stable while the request is high (the ``qualified`` scheme). Each side raises its
request only when it sees the other side's acknowledge low, so a reset of either side alone completes the handshake
cleanly. The core's one received bit per register makes the valid flag independent of where a reset falls in a copy
pass. The status snapshot crosses the other way by a second handshake of the same kind.

A step of either handshake acts on the other side at most four cycles of that side's clock after it is made: two
synchronizer stages, one edge lost to a metastable sample, and the edge of the register that acts. From one capture of
the status in the ring to the next, the core drops its request (4 ``core_clk`` cycles), the ring drops its acknowledge
(4 ``ring_clk``), the core takes a new snapshot (4 ``core_clk``), raises its request (1 ``core_clk``) and the ring
captures (4 ``ring_clk``), so a copy follows the last within 8 ``ring_clk`` plus 9 ``core_clk`` cycles. A snapshot
reaches the shadows within 1 ``core_clk`` plus 4 ``ring_clk`` cycles, and a read sees it until the next copy lands, so
a read returns a value at most 12 ``ring_clk`` plus 10 ``core_clk`` cycles old. The ring sees a command's acknowledge
within 4 ``ring_clk`` cycles and then waits for two more captures, which bounds the tail of ``STATUS`` bits 1 and 3 at
20 ``ring_clk`` plus 18 ``core_clk`` cycles after the acknowledge.

A ring reset holds the ring's acknowledge low from its first edge. The core raises its request with a snapshot within
5 ``core_clk`` cycles, before even the shortest ring reset ends, and holds both through the reset, so the ring captures
that old snapshot within 3 ``ring_clk`` cycles after the reset ends, and the second copy after it lands within 11
``ring_clk`` plus 9 ``core_clk`` cycles of the end. A core reset stops the copies until the snapshot at the 64th
``core_clk`` edge after the reset ends. The request rises one edge later and the ring captures within 4 ``ring_clk``
cycles, so the second copy after a core reset, which ends a tail of bit 3 that the reset cut, lands within 74
``core_clk`` plus 12 ``ring_clk`` cycles of the end. After the shortest core reset the core's request falls 67 edges
before that snapshot, and the ring's acknowledge must fall and be seen by the core within them, in 4 ``ring_clk`` plus
4 ``core_clk`` cycles. This limits the bounds after a core reset to a ``ring_clk`` period of up to 14.8 ns. With a
slower ring clock the first snapshot can come later. :doc:`interface` gives these bounds.

Scan and clock gating
---------------------

There are eight chains in the ``core_clk`` domain and one in the ``ring_clk`` domain, with flip-flops swapped to the
scan cell after the floorplan and stitched by location after the first global placement. No chain crosses a domain,
so there are no lockup latches. The first stage of every synchronizer and the reset synchronizers stay off the chains.
ASAP7's scan flop has only an inverted output, so the chains invert at every stage, which the shift test accounts for.
Clock gates are ``ogm_clock_gate`` wrappers on ``ICGx1_ASAP7_75t_R`` with the test enable on ``scan_en``.

``scan_en`` is held at 0 by case analysis in the ``func`` mode and is free in ``shift``. In ``shift`` the chip drives
``core_clk`` and ``ring_clk`` from one test clock, so the mode has a single 10 ns clock, ``scan_clk``, on both pins, and
every port, ``scan_en`` included, has a 5 ns budget against it. Paths between the two trees are then ordinary paths of
one clock with a hold check. To keep them short of hold buffers, the layout delays the ring tree at its root until
its mean insertion at SS matches the core tree's, so both pins see the same insertion. In ``func`` the scan ports have
the core budgets like every other port, and the ring chain's ports the ring budgets.

Floorplan
---------

The die is a 1.5:1 rectangle, wider east to west, sized for 52% utilization counting the macros. The ten macros take
11,958 um2 (eight banks of 16.72 x 84 um and two FIFO halves of 16.72 x 21.6 um). The first synthesis fixes the cell
area, and with it the outline given in the README.

- The banks form a row along the north edge, under a strip of about 8 um for the output registers and the ``grid_``
  pins. Four pairs, west to east (0, 4), (1, 5), (2, 6), (3, 7), face a shared channel of about 20 um. The left bank of a
  pair is R180 and the right one MX, so both have their pins on the channel side, with read data at the north end and
  address, write data and clock further south. The row is about 214 um wide.
- Channel p holds lanes p and p + 4 at ``LANES`` = 8, or lane p with both its banks at ``LANES`` = 4, so no bank bus
  leaves its channel. It drives ``grid_tdata[32p+31:32p]`` and ``grid_tdata[32p+159:32p+128]`` straight up to the pins
  above it.
- The south band holds, west to east, the input registers and the FIFO macros by the west pins, setup, and the walker
  and coverage array under the bank row, so each lane's mask goes north into its channel. Hazard and issue logic sits
  under the south ends of the channels. The ring node, registers and reset synchronizers sit near the south pins.
- Triangle pins are on M4 and M6 on the west edge. Grid pins are on M5 and M7 on the north edge, and the ring, scan and
  reset pins on the south edge. ``core_clk`` is at the south-east corner.
- Power comes on M8 and M9 straps, joined to the M1 and M2 rails and to the macros' M4 supply pins by via stacks,
  with a macro grid over the banks. Signals use M1 to M7.

Clock
-----

The root buffer sits at the ``core_clk`` pin in the south-east corner. A trunk on M7 and M6 runs to a tree centre
between the south band and the bank row, and a balanced H-tree on M6 and M7 reaches the four channels and the south
clusters. The tree builder works below the last trunk level. The macros' clock pins hang on the register tree rather
than a macro tree of their own, which keeps them near the flip-flops that launch into them.

We build the tree for 300 ps of insertion and 60 ps of skew at the aged slow corner, against limits of 350 and 80 ps,
with every clock-tree pin at 60 ps of transition or less. The trunk from the corner to the far north-west bank is about
360 um of wire, so insertion is the first figure to measure after the first tree.

Timing budget
-------------

At SS with aging the late derate is 1.05 x 1.06 = 1.113 on cells and 1.10 x 1.06 = 1.166 on the typical-only macros,
with 5% on nets and 28 ps of setup uncertainty. That leaves 938 / 1.113 - 28 = 815 ps of nominal SS delay. The scan
flip-flop's clock-to-output and setup take about 140 ps in RVT or 100 ps in LVT, and unshared clock with OCV and skew
about 80 ps more between branches, so a stage gets about 600 ps of nominal logic (14 levels of simple RVT gates, 18 LVT).

Hold is checked at SS and FF with a late derate of 1.05 x 1.03 on capture clocks and 10 ps of uncertainty.
Transitions are limited to 60 ps on clock nets and 120 ps on data nets. Until the tree is built the flow adds the planned
60 ps of skew to the setup uncertainty, so placed timing must come within 5% of the period (about -47 ps) with 88 ps of
uncertainty. The SRAM inputs need about 50 ps of hold, paid by hold buffers in the channels.

Power
-----

The sign-off power budget counts 3 mW for each grid bank and 1 mW for each FIFO macro on top of the cells' own
power, and static IR drop must stay within 2% on each rail. The FIFO figure assumes that each FIFO macro is enabled
only to write an accepted triangle and to read it back, once each, and in no idle cycle.

The grid has M1 and M2 rails on every row boundary (0.27 um apart, alternating VDD and VSS), M9 straps 1.6 um wide
every 5.4 um for each net, and M8 lines midway between the rails. Each rail meets each strap of its net through a
stack of single cuts, whose M8 landing is 40 nm tall and centred on the rail. An M8 line of width w is therefore
0.135 - w/2 - 0.020 um from the landings on either side, whichever net they belong to. The deck's M8 spacing grows
with the width of the edges that face each other, to 80 nm for edges of 80 to 120 nm (M8.S.5), and the ends of a line
are edges of its own width. We take w = 64 nm, which leaves 83 nm, so every M8 spacing rule up to M8.S.5 is met with
margin whatever the edge, including at line ends beside the macros' keep-outs. The 80 nm lines of the first layouts
left 75 nm. The rules for wider edges (M8.S.6 to M8.S.8) are broken by the stock grid too, and the sign-off deck
does not judge them.

Replay models
-------------

Two Murphi models check the replay rules, and ``make model`` runs them with Rumur (outside CI, about five minutes on
four threads). ``make model-faults`` switches on eight deliberate faults one at a time and requires each to fail on the
check that it targets.

- ``murphi/rmw_pipeline.m`` steps the six stages cycle by cycle with the in-flight table, the distance-1 bypass, the
  two-entry stamp buffer, the replay queue and the issue rule above, at ``LANES`` = 8 and 4, with three stamp positions,
  cell values from -2 to 2 with saturation and increments of +2 and -1. It checks ownership of each word in flight,
  the data of every write and of the drained grid against the in-order result, the order of updates to one word, the
  queue occupancy, and that the pipeline drains within 13 cycles once the stamps stop. About 5.1 million states at each
  ``LANES`` value.
- ``murphi/hazard_queue.m`` checks the messages between the issue logic and the queue storage (allocate, fill, issue,
  release) over an in-order channel of any latency, with an abstract in-flight table that can block any position, so
  that the queue also fills and its pointers wrap. A message that an entry's state does not expect is an error. It
  checks first-in first-out order per position and liveness. About 6.7 million states.

The models leave out the cell mask (one cell stands for a word, since the mask never enters a hazard decision), range
rows, the sweep and the zero pass, and a third increment value, which took the pipeline model to 31.6 million states
and past the five-minute limit.

What they found, and what we decided:

- Under the exact issue rule the replay queue never holds more than one stamp. A diverted stamp can always issue in the
  next read slot, and the queue head has priority, so it leaves one slot late. The queue is built with two entries, the
  architecture's minimum, and a full queue never stalls the buffer. The compare of the buffer head against queued
  entries never changes an outcome under this rule. We keep it, because it holds the order if the priority of the
  queue is ever changed, and the fault run with the buffer first shows that order then depends on it.
- Keying hazards on the word address is wrong at ``LANES`` = 4, and the model catches it.
- The decision for read slot t is made in cycle t - 1 from registered state, so a stamp accepted in cycle t - 1 is
  not a candidate for slot t. The stamp buffer's ready comes from its registered count.
- A read samples the word at the end of its I cycle and a write lands at the end of its W cycle, so a read at t sees
  the write of the stamp issued at t - 6 and not the one issued at t - 4.
- The result register loads only when M holds a stamp, so it still holds the d1 result during the M stage of the stamp
  that bypasses from it.
- In a slot where the queue head issues, the buffer does nothing. A stalled buffer head also holds back the second
  entry.
- A queue entry is allocated at diversion, filled in the next cycle and released at the start of the next read slot,
  before any allocation in that slot.

Each counterexample of a fault run, and each hazard pattern, is a stamp case in ``tests/cases/hazard_*.txt``, and the
bench turns them into triangle sequences.

ECO 1 (release 1.1)
-------------------

Release 1.1 changes the overrun count and the ``CONTROL`` command as :doc:`interface` describes (see Commands) and adds
spare cells. It is a functional ECO on the routed database of release 1.0, whose RTL, flow scripts and database stay as
they are, so ``make`` still rebuilds release 1.0.

The RTL change is small. The ring side gains a two-bit pending command (``u_regs.command_pending``) and a two-copy
wait for the overrun clear (``u_regs.overrun_wait``). The core side gains a registered overrun-clear pulse
(``u_config.overrun_clear``). The logic into the dirty bit of ``CONTROL``, the held item's data, the grid-clear wait,
the ``STATUS`` read and the overrun counter changes, and nothing else does.

The patch in ``eco/`` goes onto a copy of the sources, and the copy is synthesized with the release settings. The ECO
stage then works on the release database in four sessions:

- The new netlist takes the release's scan structure. Every chain flop gets its release cell and its place in the
  chain, so that the netlist update finds only the functional change.
- The router's netlist update takes the release database to that netlist. It keeps every cell that still serves and
  adds only the new cones (33 gates and 5 registers in the run of record, with a few inverters and tie cells). The
  new registers hang on the leaf net of the nearest release register with the same clock source. New cells and
  changed nets are then repaired for slew and hold with every release cell and unchanged net held. Spare cells are
  added, and every new cell takes the nearest free sites with no release wire on M1 or M2 within 60 nm, so that the
  router need not move a release wire to reach it. Release cells are locked and never move.
- The changed nets are routed in a session of their own. Every other net with wiring, the clock nets included, is
  made special there, with its shapes as special wires, so the router cannot move or rip it. A new cell whose pin
  the held wiring shuts in moves to another free site.
- The wiring of the changed nets is spliced into the edited database, and fill, extraction and the views follow.

The five new registers are not on the scan chains. The chains keep the release order, so the scan views are those of
release 1.0, and the new registers and the spare flip-flops have no scan access.

Spare cells
~~~~~~~~~~~

We take 1% of the release's 64,393 instances (fill and taps aside), 644 cells, rounded up to 43 clusters of 15
(645 cells): two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``,
``AO22x1``, ``XOR2x1``, two ``DFFHQNx1`` and one ``TIELOx1`` that ties every input. The kit has no multiplexer cell, so
``AO22x1`` with one of the cluster's inverters serves as one. The mix covers a small state change in one unit, such as
a two-bit register with its next-state logic. Outputs are open.

One cluster sits in each lane channel. The other 39 are shared among 20 um bins of the core by the largest remainder
of each bin's cell count, in which cells of the sweep, configuration, register and hazard units count three times, and
sit at the weighted centre of their bin. The spare flip-flops take their clock from the leaf net of the nearest release
register on the ungated ``core_clk`` or ``ring_clk`` tree, with D tied, so that a later metal-only fix needs no new
clock wiring. They are added sinks, and the clock report covers them. :doc:`integration` lists the clusters.

The ECO's estimate of added cells is 705: about 60 for the change (some 40 gates of new cones, 5 registers, tie cells
and a few repair buffers) and 645 spare cells. Its goal bounds the added cells at twice that, 1,410.

Verification
------------

The reference model in SystemVerilog (``model/``) implements :doc:`interface` at transaction level and is the
testbench's scoreboard. The self-checking testbench (``tb/``) was written from the specification, apart from the
RTL. Its runs are listed in ``tb/README.rst``. Sign-off runs the bench on the RTL and the netlists,
with coverage and mutants, and our own short run covers the ``LANES`` value that is not released.
