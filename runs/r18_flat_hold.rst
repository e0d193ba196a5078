r18: internal hold at FF, timed alone and inside a chip wrapper
================================================================

Both releases have +4.6 ps of hold slack at FF between the block's own registers (sign-off, runs r08 and r12), on
top of the 10 ps hold uncertainty. A chip that times the block flat has been seen to read a block's internal hold a
few picoseconds worse than the block alone. Since there is no chip here, we built the smallest one that reads the
block as a chip would: ``scripts/flat_hold.tcl`` writes a wrapper with the block as its one instance, each clock pin
driven by a ``BUFx12f`` and every other pin wired to a chip port of the same name, reads the views' netlist and SPEF
(``read_spef -path``) and the view's FF constraints with their pins moved under the instance, and reports the worst
hold between the block's registers. The same session without the wrapper gives the figure for the block alone. A
load on each clock buffer's output takes the transition at the pins from 5 ps up to the 60 ps limit of the
integration notes. ``make flat-hold`` joins the own checks of both releases, so ``make signoff`` runs it.

The check ran in the clone of run r17, taken to commit af3a630, on the views that run r17 built (byte for byte those
of run r12), 15 s for each release with 4 threads.

.. code-block:: text

   mode  corner timing  load fF  core_clk pin ps  ring_clk pin ps  hold ps  endpoint
   func  FF     block     0.0         ideal         ideal     4.89  u_output.slot_word[0][226]$_DFFE_PP_/SI
   func  FF     chip    100.0          56.3          55.1     4.89  u_block/u_output.slot_word[0][226]$_DFFE_PP_/SI
   shift FF     chip    100.0          56.3          55.1     4.89  u_block/u_output.slot_word[0][226]$_DFFE_PP_/SI

.. list-table::
   :header-rows: 1

   * - release
     - alone
     - inside the wrapper, pin transition 5 to 56 ps
     - sign-off
   * - 1.0
     - +4.96 ps
     - +4.96 ps in both modes at every load
     - +4.6 ps
   * - 1.1
     - +4.89 ps
     - +4.89 ps in both modes at every load
     - +4.6 ps

The slack does not move, because the clock pin is on the common path of every register pair and clock reconvergence
pessimism removal takes back what the pin's transition adds to the launch and capture sides. Sign-off reads
+4.6 ps on its own extraction of the same layouts; the 0.3 ps between the two was not traced. The failing case adds 6 ps to the hold
uncertainty in func mode and fails as it should, at -1.04 ps (release 1.0) and -1.11 ps (release 1.1).

Not covered: the wrapper has no tree, spine or constraints of a real chip, and one instance stands for the four. The
few picoseconds seen elsewhere are therefore not reproduced here, and the integration notes still ask for a flat check
at the chip. Excerpt: ``r18_flat_hold.txt``.

Commit 25c4af8 later widened the check to setup and hold at SS and renamed it ``make flat-timing`` (run r20).
