r20: flat timing across the hierarchy, setup and hold, both modes
=================================================================

Run r18 timed hold at FF only. Commit 25c4af8 widened the check to the scenes that sign-off times: setup and hold at
SS with the aged derates and hold at FF, in ``func`` and ``shift``, each from the view's constraints for that mode
and corner. The wrapper and the measure are those of run r18: the block alone with ideal clock pins, and the block
as the one instance of a chip wrapper (``read_spef -path``) with each clock pin driven by its own ``BUFx12f``. The
loads now stop short of the 60 ps limit at each corner (0, 25 and 55 fF at SS, up to 58 ps; 0 to 100 fF at FF, up to
56 ps), and a load that takes a pin past it fails the run. ``make flat-timing`` replaces ``make flat-hold`` among the
own checks. It ran in the clone of run r17, taken to commit 25c4af8, about 45 s for each release.

.. list-table:: Worst slack between the block's registers, release 1.1 (release 1.0 in brackets where it differs)
   :header-rows: 1

   * - scene
     - alone
     - in the wrapper, smallest and largest load
   * - func, SS, setup
     - +31.95 ps
     - +31.95 ps at every load
   * - func, SS, hold
     - +14.72 ps
     - +14.72 ps at every load
   * - func and shift, FF, hold
     - +4.89 ps (+4.96)
     - +4.89 ps (+4.96) at every load
   * - shift, SS, hold
     - +12.03 ps (+13.57)
     - +10.70 ps (+12.24) at 8 ps, +4.07 ps (+5.61) at 58 ps of pin transition

Every scene holds its figure except hold at SS in ``shift``, which falls by 8 ps as the pins' transition rises. Its
worst path runs from a ``core_clk`` register (``u_config.status_data[11]``) to a ``ring_clk`` register
(``u_regs.triangle_shadow[11]``), which in shift share one test clock but enter the block by different pins. The two
pins' drivers are therefore not a common path. In release 1.1's path reports, at 8 ps of transition the capture side's
driver and the ring tree's first buffer read 12.0 and 22.6 ps under the late derate, against 10.5 and 19.6 ps for the
launch side's driver and the core tree's first buffer under the early one. At 58 ps they read 37.7 and 33.9 ps against
31.7 and 28.8 ps, so the capture side gains 6.6 ps on the launch side, which is the slack lost. Both buffers slow by
about the same share, so the loss comes from the derates on the uncommon part, not from the kind of buffer. Paths
within one tree keep their slack, since clock reconvergence pessimism removal takes back all that the pin adds. Setup
in shift has over 9 ns to spare.

The check passes on both releases, and each failing case fails as it should (hold at FF in ``func`` with 6 ps more
uncertainty: -1.04 ps and -1.11 ps). The integration notes now ask the chip to drive both pins in shift from one net,
or to count the two drivers against the 10.2 ps of shift hold slack at SS that sign-off reads with the constraints'
``BUFx4`` as the driving cell of each pin (run r12).

Not covered: the wrapper has no tree, spine, clock multiplexer or constraints of a real chip, and one instance stands
for the four. Port paths are left to the chip. Excerpt: ``r20_flat_timing.txt``.
