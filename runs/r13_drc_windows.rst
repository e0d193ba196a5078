r13: DRC windows of the release 1.1 layout, second round, and the clip check
==========================================================================

Run r11 left 164 of the die's 384 windows unread by sign-off's drc check on the release 1.1 layout. This run tries
twice more to cover them: first with more of sign-off's own draws, then with our own run of the platform's deck on
the windows that the draws miss. The layout is the one of run r12, byte for byte (the GDS's MD5 sum
``9a44ac33cb9c35737390a330c31faf1c``).

More draws
----------

We listed the windows of 32 more draws (seeds 28 to 59) as in run r11: each drc-only run, with its own ``--out`` and
one core, was stopped once its window files were written and before the deck ran, and ``scripts/drc_windows.py``
placed its files. With the 26 draws of run r11 that makes 58 draws, which reached these unions:

.. list-table::
   :header-rows: 1

   * - draws listed
     - windows reached
   * - 26 (default, seeds 1 and 4 to 27; run r11)
     - 246
   * - 34 (through seed 35)
     - 261
   * - 42 (through seed 43)
     - 268
   * - 50 (through seed 51)
     - 273
   * - 58 (through seed 59)
     - 282

The last 24 draws added under one window each on average. 102 windows were reached by no draw, and 47 by one draw
alone. The windows that are rarely or never drawn lie over the bank macros and in the die's edge strips, where there
are few or no standard cells. Covering the die by draws would take hundreds more, and some windows may never be
drawn.

The full drc check then ran on the listed draws that add the most windows to the nine of run r11, chosen greedily,
each with its own ``--out`` and two cores, four to seven side by side. Each passed with no judged marker. The table
counts windows as ``scripts/drc_windows.py`` now places them (see the next paragraph):

.. list-table::
   :header-rows: 1

   * - draw
     - windows not read by an earlier full run
     - union
     - markers in rules that stock blocks break (not judged)
     - run time
   * - run r11 (default and eight seeds), counted as below
     - 
     - 212
     - see r11
     - see r11
   * - ``--seed 34``
     - 5
     - 217
     - 48,681 in 16 rules
     - 3,101 s
   * - ``--seed 36``
     - 4
     - 221
     - 49,070 in 16 rules
     - 3,112 s
   * - ``--seed 1``
     - 4
     - 225
     - 49,907 in 16 rules
     - 3,099 s
   * - ``--seed 21``
     - 4
     - 229
     - 50,013 in 16 rules
     - 3,161 s
   * - ``--seed 32``
     - 5
     - 234
     - 48,036 in 16 rules
     - 3,460 s
   * - ``--seed 54``
     - 4
     - 238
     - 47,446 in 16 rules
     - 3,501 s
   * - ``--seed 6``
     - 3
     - 241
     - 49,693 in 16 rules
     - 3,655 s
   * - ``--seed 42``
     - 2
     - 243
     - 49,371 in 16 rules
     - 3,741 s
   * - ``--seed 50``
     - 3
     - 246
     - 47,998 in 16 rules
     - 3,915 s
   * - ``--seed 33``
     - 3
     - 249
     - 49,445 in 16 rules
     - 3,951 s
   * - ``--seed 39``
     - 2
     - 251
     - 50,376 in 16 rules
     - 4,113 s
   * - ``--seed 58``
     - 1
     - 252
     - 50,178 in 16 rules
     - 3,408 s
   * - ``--seed 45``
     - 2
     - 254
     - 52,045 in 16 rules
     - 3,450 s

Placing the window files. In run r11, ``scripts/drc_windows.py`` placed each file in the window at the centre of its
shapes' extent. Checked here, that was not always sound. Of the 1,694 files of the 22 draws, most hold shapes within
0.6 um of one window and the rest within 6.5 um, but 20, all among the last six of their draw, hold only a few cells
and long wires on the upper layers, and fit no window closer than 7.5 to 9.8 um; for 16 of them a neighbouring window
fits within 2 um as well. Two of those files, placed by the centre rule in windows (1,2) and (1,8), showed none of the
upper-layer markers that our clips find there (below). The script now places a file in the window that needs the
least margin to touch all its shapes, and leaves it unplaced, its window uncounted, where that margin exceeds 7 um or
another window needs less than 2 um more. Counted so, the nine draws of run r11 read 212 windows, not 220, and the
four draws of release 1.0 (run r07) still read 163.

``scripts/drc_windows.py --output runs/r13_drc_windows.txt`` over the 22 run folders (the default draw of the
release run r12, the eight of run r11 and the thirteen above) writes the union and the windows not read
(``runs/r13_drc_windows.txt``, generated). The listings above were placed by the centre rule and may hold a few
misplaced files. ``scripts/drc_stock_rules.py`` over the same folders lists the 16 rules in which these passing runs
had markers, all of which sign-off counted as a stock block's (``runs/r13_drc_stock_rules.txt``, generated):
GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3 to M4.S.5, M5.S.5, M8.S.6, M8.S.8, M8.W.2, V0.S.1, V1.S.4,
V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2.

The clip check
--------------

``scripts/drc_clips.py`` stands in for the windows that no draw read. It cuts each window of the same grid from the
GDS with a margin of 1 um, flattens the clip, runs the platform's KLayout deck on it, keeps the markers that touch the
window and stay clear of the cut, and fails on any marker in a rule that is not on the stock list above.

First attempt, hierarchical clips. Run on all 384 windows with the clips left hierarchical, it found no marker outside
the stock list, apart from the latch-up rule below. But ``scripts/drc_compare.py``, which compares the markers of both
checks in the windows that both read (by the centre of each marker's box), showed counts that differed in every one
of the 238 windows compared: LIG.S.4-5 474 against sign-off's 11,475, M1.S.2 511 against 11,621, V5.M6.AUX.2 215
against 21,465. On a hierarchical clip the deck reports a marker inside a repeated cell, such as a via or a standard
cell, once, so the markers were undercounted and could be placed outside their window. That run decided nothing.

Second attempt, flat clips. Flattened, the clip of window (1,5) gave the same count as sign-off's run for seed 7 in
each of its twelve rules. The deck then ran on flat clips of all 384 windows, eight at a time. It ended with status 0: no judged marker in any of the 384 windows (``runs/excerpts/r13_drc_clips_all.txt``). Its
stock list, made by ``scripts/drc_stock_rules.py`` from nine of the runs, named the same 16 rules as the committed one.

In the 254 windows that sign-off's draws read too, ``scripts/drc_compare.py`` gives equal counts in 10 of the 17 rules
with markers (GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.5, M5.S.5, M8.S.6, V0.S.1 and V1.S.4; 11,507
markers of LIG.S.4-5 and 25,398 of M8.S.6 on each side). The counts differ in 54 windows, only in stock rules and in
the latch-up rule: M8.S.8 (95 against sign-off's 168), M8.W.2 (31,031 against 30,953), V4.M5.AUX.2 and V7.M8.AUX.2
(15,518 against 15,479), V5.M6.AUX.2 (22,823 against 22,784) and M4.S.4 (36 against 34, two markers in window
(8,12)). Most are markers of the long M8 straps and the via stacks under them, which reach past a window, so that
the place where a clip or a window file cuts them decides whether and where a marker is found. We did not trace the
two M4.S.4 markers further. The comparison exits 1, as it must while
a count differs (``runs/excerpts/r13_drc_compare.txt``).

The latch-up rule ACTIVE.LUP.1 (30 um from device active to a tap of its well) reaches beyond the clip's margin: it
marks active wherever the clip cuts it off from its taps, mostly as boxes the size of the clip. Sign-off's window
reports hold no marker of it. The clip check prints it and does not judge it. The taps are placed by the floorplan's
tap rule (``flow/1_floorplan.tcl``); no check of ours measures the distance from each device to its tap.

``make eco1-drc-clips-fails`` puts a bar of 10 nm on M3 at the centre of window (14,4): the check ended with status 1
and judged that one marker (M3.W.1), as it must.

What stands open
----------------

Sign-off's own check read 254 of the 384 windows over 22 full draws, all clean. The other 130, listed in
``runs/r13_drc_windows.txt``, were read only by our clip check: ``make eco1-drc-clips`` ran on them with 14 jobs and
found no judged marker, with status 0 (``runs/excerpts/r13_drc_clips_unread.txt``). ``signoff/pending`` keeps the row ``drc_windows`` with the reason ``tool:``,
since sign-off's draw, not the layout, limits its coverage. The clip check is our own; it runs the same deck, but it
is not sign-off, and it does not judge ACTIVE.LUP.1.
