r21: the spare cells in simulation
==================================

The spare-cell check of run r17 reads the routed layout for the cells, places, tie nets, open outputs and flip-flop
clocks of the 645 spare cells, but no run had simulated them. The new bench ``tb/ogm_spare_tb.sv`` runs the views
netlist of release 1.1 with the kit's cell models at zero delay: three ``ring_clk`` periods with both resets low, three
with both high, and ``core_clk`` ten times as fast. ``scripts/spare_sim.py`` then lists every ``spare_NN_*`` instance
of the netlist with the value that its open output must hold with all inputs tied low: 0 on the tie cells, the AO22
and the XOR2, 1 on the inverters, NAND2, NOR2, AOI and OAI gates, and 1 on each flip-flop's QN once it has seen a
clock edge with D low. The netlist starts from unknown values, so an input that floats or a flip-flop that misses
its clock leaves its output unknown. It fails on a cell kind that it has no value for and on a netlist without spare
cells. ``make eco1-spares-sim`` runs it in ``make signoff``.

It ran in the clone of run r17, taken to commit 37e9230, in 32 s.

.. code-block:: text

   SPARE PASS: 645 spare cells

The failing case leaves the B input of ``spare_05_nor2_1`` and the clock of ``spare_09_flop_0`` open in a copy of the
netlist. Both outputs stayed unknown, and the check failed on these two cells and no other.

Not covered: the bench does not use a spare cell in a function, and at zero delay it says nothing of the cells'
timing, which sign-off's slack check covers as part of the layout. Excerpt: ``r21_spare_sim.txt``.
