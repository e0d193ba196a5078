r14: DRC windows of release 1.1, third round, and the latch-up distance
=======================================================================

After run r13, sign-off's drc check had read 254 of the die's 384 windows of the release 1.1 layout in 22 draws, and
our clip check, which stands in for the rest, could not judge the latch-up rule ACTIVE.LUP.1. This run tries a third
time on both. It lists many more draws to learn which windows a draw takes, runs the full check on those that add the
most, tries the platform's deck on the whole GDS at once, and measures the latch-up distance with a check of our own.
The layout is the one of run r12, byte for byte (the GDS's MD5 sum ``9a44ac33cb9c35737390a330c31faf1c``).

Which windows a draw takes
--------------------------

We listed the windows of 120 more draws (seeds 60 to 179) as in runs r11 and r13: each drc-only run, with its own
``--out`` and one core, was stopped once its window files were written and before the deck ran. Its files were placed
by ``scripts/drc_windows.py`` as run r13 places them, and 67 of the 9,240 files were left unplaced. With
the 58 listings of runs r11 and r13, which were placed by the older centre rule, 178 draws reached 317
windows, and 67 were never drawn. The union grew to 282 by 58 draws, to 308 by 120 and to 315 by 150, and
the last 28 draws added two windows. The commands that listed the draws and counted the cells below are not
part of the repository: they only chose which draws to run in full, and only the full runs count as read.

The draw follows the standard cells. Counting the placed instances of each window in the layout's DEF, with fill,
decap, tap and macro instances left out:

.. list-table::
   :header-rows: 1

   * - logic cells in the window
     - windows
     - mean number of the 178 draws that took it
     - windows never drawn
   * - none
     - 168
     - 2.4
     - 63
   * - 1 to 10
     - 25
     - 2.5
     - 4
   * - 11 to 50
     - 14
     - 11.4
     - 0
   * - 51 to 100
     - 13
     - 20.8
     - 0
   * - 101 to 200
     - 17
     - 36.8
     - 0
   * - 201 to 400
     - 58
     - 71.4
     - 0
   * - over 400
     - 89
     - 89.6
     - 0

Of the 168 windows with no logic cell, 145 lie over the eight bank macros and the two FIFO macros, and 23 in the
south-east corner of the core, whose rows hold only fill and taps. A draw takes such a window about once in 75, against one draw in two for a window with over 400
cells, and 63 of them no draw has taken. Reading every window by draws alone is therefore out of reach: sign-off's
choice of windows, not the layout, limits it.

Full draws
----------

The full drc check then ran on the listed draws that add the most windows to those already read, chosen greedily,
each with its own ``--out`` and two cores, up to six side by side. Each passed with no judged marker. Windows are
counted as ``scripts/drc_windows.py`` places them, so a draw can add fewer than its listing promised where a file
stays unplaced:

.. list-table::
   :header-rows: 1

   * - draw
     - windows not read by an earlier full run
     - union
     - markers in rules that stock blocks break (not judged)
     - run time
   * - runs r11 and r13 (default and 21 seeds)
     - 
     - 254
     - see r11 and r13
     - see r11 and r13
   * - ``--seed 57``
     - 2
     - 256
     - 47,959 in 16 rules
     - 3,155 s
   * - ``--seed 11``
     - 3
     - 259
     - 48,674 in 16 rules
     - 3,257 s
   * - ``--seed 73``
     - 2
     - 261
     - 50,974 in 15 rules
     - 3,362 s
   * - ``--seed 112``
     - 2
     - 263
     - 49,393 in 16 rules
     - 2,991 s
   * - ``--seed 96``
     - 3
     - 266
     - 49,926 in 16 rules
     - 3,130 s
   * - ``--seed 132``
     - 3
     - 269
     - 51,119 in 15 rules
     - 3,168 s
   * - ``--seed 152``
     - 2
     - 271
     - 48,696 in 15 rules
     - 3,130 s
   * - ``--seed 166``
     - 3
     - 274
     - 50,634 in 16 rules
     - 3,267 s
   * - ``--seed 102``
     - 2
     - 276
     - 48,710 in 16 rules
     - 3,174 s
   * - ``--seed 126``
     - 3
     - 279
     - 49,208 in 16 rules
     - 3,145 s
   * - ``--seed 88``
     - 3
     - 282
     - 50,912 in 15 rules
     - 3,230 s
   * - ``--seed 153``
     - 1
     - 283
     - 51,355 in 15 rules
     - 3,229 s
   * - ``--seed 31``
     - 1
     - 284
     - 48,661 in 15 rules
     - 2,831 s
   * - ``--seed 158``
     - 2
     - 286
     - 50,207 in 16 rules
     - 2,968 s
   * - ``--seed 137``
     - 2
     - 288
     - 48,904 in 16 rules
     - 2,664 s
   * - ``--seed 133``
     - 2
     - 290
     - 50,143 in 15 rules
     - 2,671 s
   * - ``--seed 62``
     - 1
     - 291
     - 48,884 in 16 rules
     - 2,771 s
   * - ``--seed 138``
     - 1
     - 292
     - 49,535 in 16 rules
     - 2,680 s
   * - ``--seed 110``
     - 2
     - 294
     - 50,278 in 16 rules
     - 3,311 s
   * - ``--seed 107``
     - 2
     - 296
     - 49,284 in 16 rules
     - 3,214 s
   * - ``--seed 127``
     - 2
     - 298
     - 49,558 in 16 rules
     - 3,285 s
   * - ``--seed 154``
     - 1
     - 299
     - 50,057 in 16 rules
     - 3,314 s

``scripts/drc_windows.py --output runs/r14_drc_windows.txt`` over the 44 run folders writes the union and the
windows not read (``runs/r14_drc_windows.txt``, generated). ``scripts/drc_stock_rules.py`` over the same folders
names the same 16 rules as run r13, so ``runs/r13_drc_stock_rules.txt`` stands for them.

The whole die in one run
------------------------

The platform's deck ran once on the whole GDS, hierarchical, in the deck's own deep mode, so that nothing would be
cut. It reached the latch-up rule after 33 minutes, then stayed in that rule's step that sets the device active grown
by 30 um against the taps for 87 minutes, at one to two cores and 6.3 GB, and was stopped after two hours without a
report. This attempt decided nothing, and the run is not part of the repository.

Latch-up distance
-----------------

``scripts/latchup_check.py`` (``make latchup``, ``make eco1-latchup``) reads the whole GDS flat and asks that every
point of each transistor's active lie within 30 um, along each axis, of a tap of its own NWELL shape (PMOS) or of the
substrate (NMOS). This is stricter than the deck's rule, which asks only that some tap touch the device active grown
by 30 um. Results:

.. list-table::
   :header-rows: 1

   * - layout
     - NMOS / PMOS active shapes
     - p-taps / n-taps
     - out of reach
     - run time
   * - release 1.1 (``make eco1-latchup``)
     - 112,729 / 123,881
     - 4,200 / 4,200, in 779 NWELL shapes
     - 0 / 0
     - 95 s
   * - release 1.0 (the GDS of runs r08 and r12, MD5 ``71994c829678795d7616afb44c6d9b46``)
     - 111,558 / 122,710
     - 4,200 / 4,200, in 779 NWELL shapes
     - 0 / 0
     - 95 s
   * - release 1.1 with the 1,041 tap cells between x = 100 and 170 um removed (``make eco1-latchup-fails``)
     - 112,729 / 123,881
     - 3,159 / 3,159
     - 17,402 / 32,544 pieces, status 1
     - 120 s

Inside the rows the tap cells stand 24.95 um apart, from the floorplan's tap distance of 25 um. The check is our own, not sign-off; sign-off's placement check, which passed
in runs r08 and r12, holds each cell to a tap along both of its wells as well.

The two M4.S.4 markers of window (8,12)
---------------------------------------

Run r13 left untraced the two M4.S.4 markers that our clip of window (8,12) found and sign-off's draws did not. They
lie 0.43 um inside the window's east edge, at x = 88.872 um and y = 123.33 and 123.38 um, where the end of an M4 wire
and the M4 pad of a via stand 1 nm apart in x and 42 nm apart in y. No sign-off run reported a marker there. We did
not find why; M4.S.4 is one of the rules that sign-off counts as a stock block's, so neither check judges it.

What stands open
----------------

Sign-off's own check read 299 of the 384 windows over 44 full draws, all clean. The other 85,
listed in ``runs/r14_drc_windows.txt``, are among the 130 that our clip check read in run r13 with no judged marker
(``make eco1-drc-clips`` still reads run r13's list). ``signoff/pending`` keeps the row ``drc_windows`` with the
reason ``tool:``, since sign-off's draw, not the layout, limits its coverage. The latch-up rule, which the clips could
not judge, is now measured on the whole die by our own check, with nothing out of reach on either release.

Correction (run r15)
--------------------

Run r15 found that the margin rule of ``scripts/drc_windows.py`` left unplaced the window files of windows with no
cell, each of which holds one cell of its row outside the window, and placed three files of column 23 in column 22.
So the windows counted above as never drawn may have been drawn and left unplaced (the listings kept no files to
tell), the conclusion that draws cannot reach them does not stand, and the figure of 299 windows read should read
326 (one window, (22,8), fewer and 28 more). The table above and ``runs/r14_drc_windows.txt`` keep the
counts of the margin rule, as run at commit 802215e; run r15 counts them again.
