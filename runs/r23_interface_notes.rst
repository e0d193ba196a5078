r23: what the interface says of resets, shadows and the end of a sweep
======================================================================

Simulation of release 1.1 at both ``LANES`` values against the interface and the integration notes found eight places
where the design serves the user and meets the specification's limits but the documents said something false of it,
or left a reader to guess. Only the documents changed. The RTL, the bench, the constraints and the layout are those of
release 1.1.

.. list-table::
   :header-rows: 1

   * - case
     - what the documents said
     - what the design does
   * - core reset with counters and a sweep running
     - the counters are cleared, and the shadows lag by a few hundred ns
     - the core holds its status request low in reset and for 64 ``core_clk`` cycles after it, so the counters and
       ``STATUS`` bits 1 and 2 keep the last snapshot until then
   * - shadow lag
     - a few hundred ns at most
     - at most 12 ``ring_clk`` plus 10 ``core_clk`` cycles, and 20 plus 18 from a command's acknowledge to the
       second copy after it
   * - third ``frame_sync`` near the end of a sweep
     - ignored while two frames are not yet fully swept
     - taken from the sweep's last grid read, with 9 to 13 beats still to go
   * - ``tri_tready`` in a burst
     - low only in reset, without configuration, in a clear or with the FIFO full
     - also low for one cycle after most accepted triangles, because the skid register reaches the FIFO only in odd
       cycles
   * - ``ring_rst_n`` of one node with packets passing
     - drops a packet that is passing through
     - drops the bytes from the edge of effect, after forwarding the earlier ones, so the nodes after it lose step
   * - inputs at the edge at which a reset ends
     - not said
     - ignored
   * - core reset in a sweep
     - not said
     - the sweep stops without ``grid_tlast``
   * - ``frame_sync`` high at consecutive edges, ``DECAY_SHIFT`` bits 7:3, ``STATUS`` bit 1 after a core reset
     - not said
     - one pulse per edge, read as 0, set through the zero pass

The bounds are derived from the RTL in the specification (Frames, sweep and clear, and Clocks, resets and crossings)
and stated once in the interface. Each handshake step acts on the other side within four cycles of that side's clock
(two synchronizer stages, one edge lost to a metastable sample, and the edge of the register that acts). The sweep's
last issue waits for the credit of the slot that address 252 frees when its last beat enters the output register.

A scratch bench, not kept in the repository, ran release 1.1's RTL (``eco/eco1.patch`` applied to ``rtl/``) at zero
delay with ``core_clk`` at 938 ps and ``ring_clk`` at 2.8, 5.03, 10, 13.7 and 20 ns from a random phase, 120 sweeps
at each ``LANES`` value with ``grid_tready`` always high or random at five densities, 300 counter reads under triangle
traffic, and overrun clears among them. Its figures stayed inside the derived bounds. At zero delay a synchronizer
never loses an edge, so the measured lag and tail are shorter than the bounds.

.. list-table::
   :header-rows: 1

   * - figure
     - derived bound
     - scratch bench, worst seen
   * - beats taken at the last grid read, ``LANES`` = 4
     - 1,011 to 1,015
     - 1,011 to 1,015
   * - beats taken at the last grid read, ``LANES`` = 8
     - 1,011 to 1,013
     - 1,011 to 1,013
   * - counter read age, ``ring_clk`` 10 ns
     - 129.4 ns
     - 87.2 ns
   * - counter read age, ``ring_clk`` 20 ns
     - 249.4 ns
     - 177.2 ns
   * - acknowledge to second copy, ``ring_clk`` 10 ns
     - 216.9 ns
     - 158.1 ns
   * - acknowledge to second copy, ``ring_clk`` 20 ns
     - 416.9 ns
     - 318.0 ns
   * - triangles accepted in any n cycles
     - n / 2 + 1, rounded down
     - n / 2 + 1, rounded down, for n = 1 to 20

Not covered: no test in the repository checks these figures, and the reference model does not time the shadows, so a
change that broke them would pass the bench. The ring reset of one node mid-packet is now a rule for the chip, not a
behaviour that the block recovers from.
