r24: status copies after a ring reset, and ``STATUS`` bit 3 across a core reset
===============================================================================

Simulation of release 1.1 found two cases in which the interface's bounds on the status shadows did not hold. In both a
reset of one side stops the status handshake. The design meets the specification's limits and serves the user, since
these are status values that are right again at a later copy, so only the documents changed. The RTL, the bench, the
constraints and the layout are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - case
     - what the documents said
     - what the design does
   * - read of a counter in the first ring cycles after a ring reset, triangles accepted back to back
     - at most 12 ``ring_clk`` plus 10 ``core_clk`` cycles old outside the resets, and 0 after a ring reset until
       the next copy
     - the core holds its status request and snapshot until it sees the ring's acknowledge, which the ring reset holds
       low, so the ring captures that old snapshot at the first edge after the reset ends; the read's age is the
       reset's length and more. The next copy carries a fresh snapshot.
   * - ``CONTROL`` = 0x02, then a core reset taking effect 1 to 6 ``core_clk`` edges after the acknowledge (c3)
     - bit 3 falls at the second status copy after the acknowledge, at most 20 ``ring_clk`` plus 18 ``core_clk``
       cycles after c3
     - the core reset stops the copies until the snapshot at the 64th ``core_clk`` edge after it ends, and bit 3
       counts copies, so it stays set through the reset and falls at the second copy after it. ``OVERRUN_COUNT`` keeps
       its snapshot from before the reset until the first copy after it, so this order keeps the rule that a read of
       the count after bit 3 reads 0 shows the count after the clear.

The new bounds are derived from the RTL in the specification (Clocks, resets and crossings), with each handshake step
acting on the other side within four cycles of that side's clock:

- After a ring reset, the core raises its request within 5 ``core_clk`` cycles of the acknowledge falling at the
  reset's first edge, which is before the shortest ring reset (four ``ring_clk`` cycles) ends because ``core_clk`` is
  more than three times as fast. The ring captures within 3 ``ring_clk`` cycles after the end, and the next copy
  follows within 8 ``ring_clk`` plus 9 ``core_clk``: the second copy lands within 11 ``ring_clk`` plus 9 ``core_clk``
  cycles of the end (118.4 ns at the nominal clocks).
- After a core reset, the snapshot is taken at the 64th ``core_clk`` edge after the end, the request rises one edge
  later and the ring captures within 4 ``ring_clk`` cycles; the second copy follows within 8 ``ring_clk`` plus 9
  ``core_clk``: 74 ``core_clk`` plus 12 ``ring_clk`` cycles of the end (189.4 ns).

The bit 3 wording is "falls by the second status copy after the reset" rather than "stays set until" it, because the
scratch bench also showed two earlier ends, both of which keep the rule on ``OVERRUN_COUNT``: when the core reset
takes effect while the second copy after the acknowledge is in flight (its request is high and the ring still sees it
for up to three ring cycles), the ring captures that copy, taken after the command, during the reset, within the
20 plus 18 cycles after c3; and when one copy after the acknowledge landed before the reset, bit 3 falls at the first
copy after it. When the reset takes effect so soon after c3 that the ring misses the short acknowledge, the command is
delivered again after the reset, and the ring sees that acknowledge before the first copy after the reset lands, for
any ``ring_clk`` period below about 30 ns.

A scratch bench, not kept in the repository, ran release 1.1's RTL (``eco/eco1.patch`` applied to ``rtl/``) at zero
delay, with ``core_clk`` at 938 ps and ``ring_clk`` at 2.8, 5.03, 10, 13.7 and 20 ns from a random phase, five seeds
at each ``LANES`` value and period. The ring reset case held ``ring_rst_n`` low for 4 to 58 ring cycles with triangles
offered back to back, 70 resets per seed, read ``TRIANGLE_COUNT`` in the first ring cycles after the end, and sampled
the shadow's age at every ring cycle for 60 cycles after the second copy. The core reset case wrote ``CONTROL`` = 0x02
with the copier idle after four ``frame_sync`` pulses with the sweep stalled (so the count was not 0), let the core
reset take effect 1 to 160 ``core_clk`` edges after c3, held it 2,000 cycles (48 trials per seed) and again 4 cycles
(a further 48), and watched bit 3 at every ring edge. At zero delay a synchronizer never loses an edge, so the
measured figures are shorter than the bounds.

.. list-table::
   :header-rows: 1

   * - figure, ``ring_clk`` 10 ns
     - derived bound
     - scratch bench
   * - age of a read whose data byte is taken 3 ring cycles after a ring reset ends
     - none (the reset's length and more)
     - the reset's length plus 11.3 to 43.1 ns for resets of 8 cycles and more; 51.4 to 83.1 ns after a reset of 4
   * - first copy after a ring reset ends
     - 3 ``ring_clk`` (30 ns)
     - 10.0 ns (the first edge after the end) in all 1,400 resets
   * - second copy after a ring reset ends
     - 11 ``ring_clk`` plus 9 ``core_clk`` (118.4 ns)
     - 70.0 ns
   * - read age from the second copy on
     - 12 ``ring_clk`` plus 10 ``core_clk`` (129.4 ns)
     - 83.1 ns
   * - bit 3 after a core reset ends
     - 74 ``core_clk`` plus 12 ``ring_clk`` (189.4 ns)
     - 151.0 ns; set at 268 ns after c3 in every trial with the reset 1 to 6 edges after c3 and held 2,000 cycles
   * - bit 3 when it falls before the core reset takes effect (reset 160 edges after c3)
     - 20 ``ring_clk`` plus 18 ``core_clk`` after c3 (216.9 ns)
     - 148.1 ns after c3
   * - ``OVERRUN_COUNT`` when bit 3 falls
     - the count after the clear
     - 0 in every trial (no pulse after the clear)

At the other periods the worst figures stayed inside the bounds as well: the second copy after a ring reset 22.4 to
140.0 ns against bounds of 39.2 to 228.4 ns, and bit 3 after a core reset 90.9 to 241.0 ns against 103.0 to 309.4 ns,
for 2.8 to 20 ns. The second copy after c3 landed during the core reset in 47 trials, at 2.8, 5.03 and 13.7 ns,
with bit 3 falling at most 42.7, 48.4 and 175.8 ns after c3 against bounds of 72.9, 117.5 and 290.9 ns. Each check was seen to fail on a changed copy of the RTL: with the core's snapshot wait at 127
edges in place of 64, bit 3 fell 210.4 ns after the core reset (10 of 12 trials failed), and with the ring capturing
only in one cycle of four, the first copy came 40 ns and the second 120 ns after a ring reset (4 of 14 failed).

Not covered: no test in the repository checks these figures, and the reference model does not time the shadows. By
reasoning, not by simulation: after a core reset of the shortest length the ring may hold its acknowledge until 4
``ring_clk`` plus 1 ``core_clk`` cycles after the end, so for a ``ring_clk`` period above 14.8 ns the first snapshot
can come after the 64th edge and the core reset bound above can be exceeded. The 4-cycle resets of the bench at 20 ns
did not show it, since at zero delay no edge is lost. At the nominal 10 ns the bound holds.
