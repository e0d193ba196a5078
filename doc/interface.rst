Interface of the mapper
=======================

The mapper ``ogm_mapper`` takes triangles in polar bin coordinates on an AXI4-Stream, adds each triangle's log-odds
increment into every grid cell that the triangle touches, and at each frame pulse decays the 256 x 128 grid and streams
it out on a second AXI4-Stream. A register ring in its own clock domain carries configuration and status. This note gives
everything that can be seen at the ports and registers, and is the reference for the testbench and the reference model.
It describes release 1.1. Release 1.0 differs only where a row or paragraph says so (the overrun count and the
``CONTROL`` command, see `Commands`_).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 938 ps
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, active low
   * - ``tri_tvalid``, ``tri_tdata``
     - in
     - 1, 128
     - ``core_clk``
     - triangle stream, one triangle a beat
   * - ``tri_tready``
     - out
     - 1
     - ``core_clk``
     - triangle stream ready
   * - ``frame_sync``
     - in
     - 1
     - ``core_clk``
     - frame pulse: each rising edge of ``core_clk`` at which it is high is one pulse that closes a frame
   * - ``grid_tvalid``, ``grid_tdata``, ``grid_tlast``
     - out
     - 1, 256, 1
     - ``core_clk``
     - grid stream
   * - ``grid_tready``
     - in
     - 1
     - ``core_clk``
     - grid stream ready
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring bytes to the next node
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 9
     - both
     - scan enable and chain inputs (``scan_in[8]`` is the ``ring_clk`` chain)
   * - ``scan_out``
     - out
     - 9
     - both
     - chain outputs

Every output is driven straight from a flip-flop. ``scan_en`` must be low in functional operation. In the RTL the scan
outputs are tied low, and the chains exist only in the netlist after layout.

Triangle beat
-------------

Coordinates are two's complement with 6 fraction bits, so one unit (u) is 1/64 of a bin and the range of a coordinate
is -512 to +511.98 bins. Azimuth bins run 0 to 255 and range bins 0 to 127; vertices may lie outside the grid on any
side, and the mapper clips.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0, 31:16
     - vertex 0 azimuth, range
   * - 47:32, 63:48
     - vertex 1 azimuth, range
   * - 79:64, 95:80
     - vertex 2 azimuth, range
   * - 99:96
     - class (0 to 15)
   * - 111:104
     - log-odds increment, signed
   * - 103:100, 127:112
     - ignored

A triangle is accepted at each rising edge of ``core_clk`` at which ``tri_tvalid`` and ``tri_tready`` are both high.
``tri_tready`` is low while either reset is in effect in the core, while the configuration is not valid (see
`Configuration crossing`_), from the arrival of a clear command until the clear has ended, while the input FIFO
(128 triangles) is full, and for one cycle after an accepted triangle when the FIFO's next write slot has not come. So
a burst is taken at one triangle every two cycles, with at most two in consecutive cycles.

Covered cells
-------------

Cell (a, r) is the closed square from 64a to 64a + 64 u in azimuth and 64r to 64r + 64 u in range, with its centre at
X = 64a + 32, Y = 64r + 32. For vertices (X0, Y0), (X1, Y1), (X2, Y2) and the edges k = 0, 1, 2 from vertex i to
vertex j, with (i, j) = (0, 1), (1, 2), (2, 0):

- A_k = Y_i - Y_j and B_k = X_j - X_i,
- E_k(X, Y) = A_k (X - X_i) + B_k (Y - Y_i),
- D = E_0(X2, Y2), twice the signed area. If D is negative, A_k, B_k and E_k are negated for every edge.

A cell is covered when all of the following hold:

- E_k(X, Y) + 32 (\|A_k\| + \|B_k\|) >= 0 for k = 0, 1, 2 (the cell touches the closed half-plane of each edge),
- the cell lies in the bounding box: a from floor((min X_k - 1) / 64) to floor(max X_k / 64), and r likewise from the
  range coordinates, clipped to the grid,
- the class bit of the triangle is set in ``CLASS_MASK``.

All arithmetic is exact integer arithmetic, so there is no rounding. A triangle with D = 0 (a segment or a point)
follows the same rule and covers the cells that it touches. A cell that only touches a triangle at a corner or an edge
is covered. The rule is conservative: near a sharp vertex it may also cover a cell that touches all three half-planes
and the box but not the triangle itself.

Each covered cell holds a signed 8-bit log-odds value v, which becomes min(max(v + inc, -128), 127). Updates to one
cell are applied in the order in which the triangles were accepted, which matters because saturation does not
commute.

Grid and output stream
----------------------

The grid is 256 azimuth by 128 range cells in eight banks. Cell (a, r) lies in bank a mod 8, at word address
{a[7:3], r[6:4]}, in bits 8k + 7 to 8k of the word, with k = r[3:0].

A ``frame_sync`` pulse closes the current frame. Every triangle accepted before the pulse, or at the same edge, is in
the grid before the sweep reads it, and triangles accepted later are held in the FIFO until the sweep has ended. The
sweep reads the 256 word addresses in order, decays every cell and writes the decayed value back. The decayed grid is
what the stream carries.

Decay with shift s = ``DECAY_SHIFT`` leaves a cell unchanged for s = 0, and otherwise moves it toward zero by its own
magnitude shifted right by s: \|v'\| = \|v\| - (\|v\| >> s), with the sign of v kept. A cell never passes zero, and -128
with s = 1 becomes -64.

Each word address becomes four beats. Beat b (0 to 3) of address w carries, for each bank l, cells 4b to 4b + 3 of
that bank's word, with cell 4b + m in ``grid_tdata[32l + 8m + 7 : 32l + 8m]``. A sweep is 1,024 beats, and
``grid_tlast`` is high on beat 1,023 only. ``grid_tready`` low holds the stream and the sweep without loss. At full rate a
sweep takes 1,024 cycles.

A sweep ends at its last grid read, the read of word address 255. That read waits for one of the three output slots,
so it comes when between 1,011 and 1,015 beats of the sweep have been taken (1,013 at ``LANES`` = 8), counting a beat
taken at the edge of the read, whatever ``grid_tready`` does. The remaining 9 to 13 beats may still be held after it.
From that edge the frame no longer counts as closed, ``FRAME_COUNT`` counts the sweep and the core's sweep-running
bit, which ``STATUS`` bit 2 shows, is 0.

One closed frame may wait while another is swept. A ``frame_sync`` pulse that arrives while two frames are closed and
the first one's sweep has not ended is ignored and counted in ``OVERRUN_COUNT``. A pulse sampled at the edge before the
last grid read, or later, is taken. A frame with no triangles is swept like any other.

Clear
-----

After ``core_rst_n`` ends, and after each clear command, the mapper writes zero into every cell. A clear command
(``CONTROL`` bit 0) takes ``tri_tready`` low as soon as it reaches the core. The zero pass starts at the first cycle in
which the FIFO is empty, the update pipeline and the replay queue are empty, and no sweep runs or waits, so every
triangle accepted before the command is applied and every frame closed before the zero pass is swept first. A frame
pulse that arrives during the zero pass closes a frame that is swept after it (an all-zero grid unless triangles
follow). ``tri_tready`` rises again when the zero pass has ended. A clear command that arrives while a zero pass runs is
carried out after it.

Register ring
-------------

The ring carries packets of three bytes: a header, a register address and a data byte. A byte is transferred at each
rising edge of ``ring_clk`` with ``ring_in_valid`` high; a packet's bytes may be separated by idle cycles.

.. list-table::
   :header-rows: 1

   * - header bit
     - meaning
   * - 7
     - 1 for a write, 0 for a read
   * - 6
     - response: set by the node that served the packet
   * - 5:0
     - hop count

A node serves a packet whose response bit is 0 and whose hop count is 0. A write updates the register, a read replaces
the data byte with the register's value, and the node forwards the packet with the response bit set. A packet with a
non-zero hop count is forwarded with the count less one, and a packet with the response bit set is forwarded
unchanged. Every byte leaves on ``ring_out`` exactly one ``ring_clk`` cycle after it arrived.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - read
     - 0x4F
     - block identifier
   * - 0x01
     - ``CONTROL``
     - write
     - 
     - bit 0 clear command, bit 1 overrun clear (1.1); reads as 0
   * - 0x02
     - ``DECAY_SHIFT``
     - read, write
     - 3
     - bits 2:0 decay shift s, bits 7:3 read as 0
   * - 0x03
     - ``CLASS_MASK_LO``
     - read, write
     - 0xFF
     - classes 7 to 0 enabled
   * - 0x04
     - ``CLASS_MASK_HI``
     - read, write
     - 0xFF
     - classes 15 to 8 enabled
   * - 0x05
     - ``STATUS``
     - read
     - 
     - bit 0 configuration valid, bit 1 clear pending or running, bit 2 sweep running (until its last grid read),
       bit 3 overrun clear pending (1.1)
   * - 0x06, 0x07
     - ``TRIANGLE_COUNT``
     - read
     - 0
     - triangles accepted, low and high byte
   * - 0x08
     - ``FRAME_COUNT``
     - read
     - 0
     - sweeps ended (at their last grid read)
   * - 0x09
     - ``OVERRUN_COUNT``
     - read
     - 0
     - frame pulses ignored, held at 255 (1.1)

Other addresses read as 0 and ignore writes. ``TRIANGLE_COUNT`` and ``FRAME_COUNT`` wrap, because software reads them
as rates. ``OVERRUN_COUNT`` wraps in release 1.0 and holds at 255 from release 1.1. Bits of ``STATUS`` that the table
does not name read as 0.

The counters and ``STATUS`` bits 1 and 2 are shadows of core state, loaded by status copies that the core sends one
after another. Outside the resets, a read returns a value that the core held at most 12 ``ring_clk`` plus 10
``core_clk`` cycles before it (129 ns at the nominal clocks). A ring reset returns the shadows to 0 until the first
copy after it. That copy carries a snapshot that the core took before the reset ended, so the bound above holds from
the second copy after the reset, which lands at most 11 ``ring_clk`` plus 9 ``core_clk`` cycles after the reset ends
(118 ns at the nominal clocks). A core reset stops the status copies. From the edge at which it takes effect until the
first copy after it, the counters and ``STATUS`` bits 1 and 2 keep the values of the last snapshot taken before the
reset. For a ``ring_clk`` period of up to 14.8 ns, the snapshot of that first copy is taken at the 64th ``core_clk``
edge after the edge at which the reset ends. With a slower ring clock it can be taken later. ``STATUS`` bit 0
follows the core's configuration through a synchronizer, so it reads 0 within one ``core_clk`` plus three ``ring_clk``
cycles of the edge at which a core reset takes effect, until the configuration has been copied again.

Configuration crossing
----------------------

The configuration registers live in the ring domain and are read there without waiting on the core. Each has a dirty
bit, set by a write and by either reset. A background copier sends dirty registers, one at a time, to the core by a
four-phase request and acknowledge handshake. The core keeps one received bit for each configuration register, cleared
by the core reset, and its configuration is valid once every bit is set. While the ring sees the configuration as not
valid, it marks every register dirty again. Commands written to ``CONTROL`` are sent once by the same copier, as an
item of their own (see `Commands`_).

So a reset of either domain, of any length and in any cycle of a copy, ends with both domains holding the same values.
Between a ring write and its arrival in the core, the core uses the old value. A value that changes while triangles
are in flight takes effect for the triangles that reach setup after its arrival, in the case of ``CLASS_MASK``, and for
the next sweep that starts after its arrival, in the case of ``DECAY_SHIFT``.

Commands
--------

A write to ``CONTROL`` carries up to two commands. Bit 0 clears the grid (see `Clear`_). Bit 1, from release 1.1,
returns ``OVERRUN_COUNT`` to 0. A write with both bits set does both, and a write with neither does nothing. In release
1.0 bit 1 is ignored and ``STATUS`` bit 3 reads 0.

The ring keeps a two-bit pending command. A write ORs its bits into it at the ``ring_clk`` edge at which the packet's
data byte is taken (edge n). The copier takes the pending bits into the held item and clears them at the same edge, so
a write at the edge of the take stays pending for the next copy, and two writes before the take are sent as one
command with the OR of their bits. With the copier idle and no other register dirty, the take is at edge n + 1 and the
request to the core rises at edge n + 2. Each copy of another register before it adds about eight ``ring_clk`` cycles.

The core carries out both bits of a delivered command together. Let c1 be the first rising edge of ``core_clk`` after
the ``ring_clk`` edge at which the request rises, and c2, c3, c4 the edges that follow. The command is delivered at c3.
A clear command takes ``tri_tready`` low at c4. An overrun clear sets the count to 0 at c4, and a ``frame_sync`` pulse
is counted one edge after it is sampled. So a pulse sampled at c3 or later that is ignored counts after the clear (the
count reads 1 for one such pulse at c3), and one sampled at c2 or earlier is wiped by the clear.

``STATUS`` shows each command from its write until the shadows show its effect:

- bit 1 is set while grid-clear is pending in the ring, while a command with bit 0 is taken or requested, from the
  acknowledge of such a command until the second status copy after it, and while the core reports a clear pending or
  running, which includes the zero pass after a core reset. An overrun clear alone never sets it.
- bit 3 is set while overrun-clear is pending in the ring, while a command with bit 1 is taken or requested, and from
  the acknowledge of such a command until the second status copy after it. The first status copy after the acknowledge
  may have been taken in the core before the command arrived, and the second was taken after it. Once bit 3 reads 0,
  a read of ``OVERRUN_COUNT`` shows the count after the clear. A ring reset clears bit 3 and the shadows together,
  whether or not the command was delivered. ``OVERRUN_COUNT`` then reads 0 until the first status copy after the
  reset, and may show its value from before the clear until the second (see `Register ring`_).

The count then reads 0, or the number of pulses ignored since the clear, up to 255. The second status copy after the
acknowledge reaches the ring at most 20 ``ring_clk`` plus 18 ``core_clk`` cycles after the ``core_clk`` edge at which
the core acknowledges the command (c3 above), which is 217 ns at the nominal clocks, unless a core reset takes effect
before it. Bit 3 then falls by the second status copy after the reset, which reaches the ring at most 74 ``core_clk``
plus 12 ``ring_clk`` cycles after the reset ends (189 ns at the nominal clocks), within the ``ring_clk`` limit given in
`Register ring`_.

Resets
------

Both resets are active low and are synchronized in their own domain, on assertion as well as release. A reset takes
effect at the third rising edge of its clock after the port falls, and ends at the third rising edge after it rises.
Inputs sampled at the edge at which a reset ends are ignored, and the first input taken is sampled at the next edge.
The minimum length is four cycles of the domain's clock, with that clock running. When both resets are
asserted together, as at power-up, ``core_rst_n`` must also stay low until ``ring_rst_n`` has been low for four
``ring_clk`` cycles. Otherwise the core could leave reset while the ring's copier is still in an unknown state, take a
copy of garbage for a configuration register and briefly run with it.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``core_rst_n`` alone
     - empties the FIFO, the pipeline and the replay queue and drops every triangle in them, clears the core
       configuration (not valid), the frame state and the core counters, and then writes zero to the whole grid.
       ``tri_tready`` stays low until the configuration has been copied again and the zero pass has ended. A sweep in
       progress ends without ``grid_tlast``, so the grid consumer must be reset with ``core_rst_n``. The ring keeps its
       configuration registers and keeps serving packets. The status copies stop, and the counters and ``STATUS`` bits 1
       and 2 keep their last snapshot until the first copy after the reset (see `Register ring`_).
   * - ``ring_rst_n`` alone
     - returns the ring registers to their reset values and copies the reset values to the core. The node drops the
       bytes that arrive from the edge at which the reset takes effect until it has ended, and has already forwarded
       the bytes before them. A packet cut by the reset leaves this node and the nodes after it out of step, so a ring
       reset is applied to one node only while no packet is on the ring, from before the pin falls until the reset has
       ended. Otherwise the ring master and every node are reset together. The core keeps its grid, FIFO and traffic
       running; configuration stays valid, and the new values take effect as they arrive. The ring registers and the
       copier are reset at the edge after the one at which the reset takes effect at the ports. So a command is
       dropped when the reset takes effect at edge n + 1 or earlier (see `Commands`_), including one that the copier
       has taken at n + 1 and only loaded. When the reset takes effect at n + 2 or later, the request has risen at or
       before that edge and the command completes, because the core delivers it at c3, before the copier could load a
       new item. The request is then high for one ``ring_clk`` cycle only, which the core sees because its clock is
       more than three times as fast. The counters keep counting. The shadows read 0 until the first status copy
       after the reset, which carries a snapshot taken before the reset ended, and are current from the second (see
       `Register ring`_).
   * - both
     - everything above.

No port completes a transfer while its logic is in reset. ``tri_tready``, ``grid_tvalid`` and ``ring_out_valid`` come
from flip-flops and fall at the edge at which the reset takes effect, so the last transfer that can complete is the
one sampled at that edge. None completes at a later edge until the reset has ended. A transfer that completes before
the reset takes effect is accepted and then discarded with the rest of the pipeline.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two stamps on one grid word in flight
     - applied in acceptance order, by bypass or replay, never lost or merged
   * - ``frame_sync`` at the same edge as an accepted triangle
     - the triangle belongs to the closing frame
   * - ``frame_sync`` with two closed frames waiting
     - ignored, counted in ``OVERRUN_COUNT``
   * - ring write to a register while it is being copied
     - the register stays dirty and is copied again, so the core ends with the written value
   * - clear command against a running or waiting sweep
     - the sweeps end first, then the zero pass
   * - clear command against triangles in the FIFO
     - the triangles are applied first, then the zero pass
   * - second clear command during a zero pass
     - a second zero pass follows
   * - ring read of a counter while the core updates it
     - returns the last copied snapshot, each byte from one snapshot per copy
   * - overrun clear and an ignored ``frame_sync`` at the same core edge (1.1)
     - the pulse counts after the clear, and the count reads 1
   * - ignored ``frame_sync`` pulses while the count is 255 (1.1)
     - the count stays at 255; in release 1.0 it wraps to 0
   * - two ``CONTROL`` writes before the copier takes the command (1.1)
     - one command with the OR of their bits
   * - ``CONTROL`` write at the edge of the take (1.1)
     - its bits stay pending and are sent by the next copy
   * - ring reset taking effect at edge n + 1 or earlier (1.1)
     - the command is dropped
   * - ring reset taking effect at edge n + 2 or later (1.1)
     - the command is delivered
   * - core reset while a command is held or requested (1.1)
     - the counters read 0 from the first status copy after the reset; a command whose request is still high is
       delivered after the reset ends
