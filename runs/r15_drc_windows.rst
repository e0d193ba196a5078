r15: DRC windows of release 1.1, fourth round: placing the window files by their shapes
=========================================================================================

After run r14, 44 full draws of sign-off's drc check were counted as reading 299 of the die's 384 windows of the
release 1.1 layout, and 63 windows, nearly all over the macros, were counted as never drawn. This run looks again at
the window files that ``scripts/drc_windows.py`` left unplaced, changes how it places them, counts the earlier draws
again, and runs more draws on the seeds that add the most. The layout is the one of run r12, byte for byte (the GDS's
MD5 sum ``9a44ac33cb9c35737390a330c31faf1c``).

The unplaced files
------------------

Of the 3,388 window files of the 44 full draws, the margin rule of run r13 left 36 unplaced, all among the last five
files of their draw. Read shape by shape, each such file holds 747 to 1,217 shapes: the M4 to M9 wires and vias over
one window that has no cell (most over a bank macro), and the 31 shapes of one cell of the same row outside it, at the
macro's edge or at the core's west edge, 6.8 to 10.1 um from the window. Since no window lies within 7 um of all the
shapes, or another lies nearly as close, the margin rule placed none of them. For the same reason it placed three files of the east edge, whose nearest
cell stands in column 22, in that column instead of their own in column 23.

The new rule
------------

``scripts/drc_windows.py`` now counts, for each window, how many of a file's shapes touch it, its box widened by
0.6 um, and places the file in the window with the most, if at least 90% of the shapes touch it and no other window
comes within 5% of the shapes (the die-sized shape on layer 235 that every file holds is left out). Over the 3,388
files, the first window takes between 95.9% and 100% of the shapes and the next at most 89.6%, so every file is
placed, and the 3,349 files that the margin rule placed stay where they were, apart from the three above.

Each line of the script's output now also checks the placing against the draw's markers (``drc/violations.txt``,
counted by the centre of each marker's box): sign-off's draws leave over a hundred unjudged markers in the stock rules
(M8.W.2, V4.M5.AUX.2 and others) in every window they read, and a window that a draw did not read holds only those of
a cell that straddles the edge of one that it did. Over all 68 full draws, each window that a draw placed holds at least 116 of its markers, and no other window more than 20. Each of the 36 newly placed windows holds between
187 and 261 markers of its own draw, and the three windows of column 22 that the margin rule named held none.
``make drc-windows-fails`` shows a file split between two windows left unplaced (status 1), a clear file placed, and a
draw whose markers lie outside its one window reported as not confirming it (status 1).

Counted again
-------------

By the new rule, the 44 full draws of runs r11, r13 and r14 read 326 windows, not 299: 28 more, over the macros and
in the west and east margins, and one fewer, window (22,8), which run r14 counted from a file of window (23,8) and
which no full draw had read. The four draws of release 1.0 (run r07) still read 163.

More listings and draws
-----------------------

We listed the windows of 87 more draws as in run r14, each drc-only run with its own ``--out`` and one core stopped once its window files were written, and placed their files by the new rule: 43 seeds that run r14 had listed with files that its rule left unplaced, and 44 new seeds between 180 and 227. With the listings of runs r11, r13 and r14, placed by the older rules, they chose which seeds to run in full. As before, the commands that listed the draws are not part of the repository, and only the full runs count as read.

Full draws then ran, up to six side by side with two cores each, each time on the listed seed that added the most
windows not yet read or promised by a draw already running. The first fifteen were chosen from all listings; two of those
chosen from the older ones read a window beside the one listed (seed 24 read (6,7), not (7,7), and seed 55 read (12,12),
not (13,12)), since the older rules misplaced files at the macros' edges, so the later draws were chosen from the new
listings alone, and a draw of seed 40, chosen for (7,7) from an older listing, was stopped four minutes in. Six of them (seeds 77, 174, 191, 200, 201 and 203) ended
with sign-off's ERROR, not a verdict, when the build disk filled: two three minutes in, while writing their window
files, and four after 43 to 50 minutes, when the deck could write no report for a window. After old build folders were
removed they ran again from the start, and only those second runs are counted. Each
full draw passed with no judged marker:

.. list-table::
   :header-rows: 1

   * - draw
     - windows not read by an earlier full run
     - union
     - markers in rules that stock blocks break (not judged)
     - run time
   * - runs r11, r13 and r14 (default and 43 seeds), counted again
     - 
     - 326
     - see r11, r13 and r14
     - see r11, r13 and r14
   * - ``--seed 171``
     - 2
     - 328
     - 49,184 in 16 rules
     - 3,285 s
   * - ``--seed 151``
     - 3
     - 331
     - 49,241 in 16 rules
     - 3,306 s
   * - ``--seed 147``
     - 2
     - 333
     - 49,214 in 16 rules
     - 3,393 s
   * - ``--seed 90``
     - 2
     - 335
     - 50,280 in 15 rules
     - 3,411 s
   * - ``--seed 65``
     - 2
     - 337
     - 50,079 in 16 rules
     - 2,987 s
   * - ``--seed 130``
     - 2
     - 339
     - 50,609 in 16 rules
     - 3,040 s
   * - ``--seed 55``
     - 2
     - 341
     - 48,837 in 15 rules
     - 2,912 s
   * - ``--seed 24``
     - 0
     - 341
     - 49,391 in 15 rules
     - 3,036 s
   * - ``--seed 18``
     - 1
     - 342
     - 50,201 in 16 rules
     - 3,076 s
   * - ``--seed 20``
     - 1
     - 343
     - 49,735 in 16 rules
     - 3,072 s
   * - ``--seed 141``
     - 1
     - 344
     - 50,162 in 15 rules
     - 2,942 s
   * - ``--seed 84``
     - 1
     - 345
     - 49,550 in 16 rules
     - 2,991 s
   * - ``--seed 85``
     - 1
     - 346
     - 49,689 in 16 rules
     - 2,889 s
   * - ``--seed 155``
     - 1
     - 347
     - 48,809 in 15 rules
     - 2,891 s
   * - ``--seed 176``
     - 1
     - 348
     - 50,925 in 16 rules
     - 2,967 s
   * - ``--seed 190``
     - 2
     - 350
     - 50,153 in 16 rules
     - 2,975 s
   * - ``--seed 198``
     - 2
     - 352
     - 48,743 in 16 rules
     - 2,980 s
   * - ``--seed 199``
     - 2
     - 354
     - 49,775 in 15 rules
     - 3,058 s
   * - ``--seed 174``
     - 1
     - 355
     - 50,360 in 16 rules
     - 3,079 s
   * - ``--seed 191``
     - 1
     - 356
     - 49,187 in 16 rules
     - 3,092 s
   * - ``--seed 77``
     - 1
     - 357
     - 49,538 in 16 rules
     - 3,099 s
   * - ``--seed 201``
     - 1
     - 358
     - 49,973 in 15 rules
     - 3,144 s
   * - ``--seed 203``
     - 1
     - 359
     - 50,141 in 16 rules
     - 3,152 s
   * - ``--seed 200``
     - 1
     - 360
     - 50,337 in 16 rules
     - 3,161 s

``scripts/drc_windows.py --output runs/r15_drc_windows.txt`` over the 68 run folders writes the union, the
windows not read and the marker check of each draw (``runs/r15_drc_windows.txt``, generated). ``scripts/drc_stock_rules.py`` over the
same folders names the same 16 rules as run r13, so ``runs/r13_drc_stock_rules.txt`` stands for them.

What stands open
----------------

Sign-off's own check read 360 of the 384 windows over 68 full draws, all clean. The other 24,
listed in ``runs/r15_drc_windows.txt``, are among the 130 that our clip check read in run r13 with no judged marker
(``make eco1-drc-clips`` reads run r13's list, which holds them), and the latch-up rule is measured on the whole die
by our own check (run r14). Over the 68 full draws, 196 of the 5,236 window files fell in the 136 windows that hold no cell's origin, 2.9 a draw, so that each such window comes about once in 47 draws; 18 of the 24 windows left unread are such windows. Reading them all by draws takes about one more full draw for each, chosen from listed draws, at about 55 minutes and two cores apiece. ``signoff/pending`` keeps the row ``drc_windows`` with the reason
``tool:``, with the new best figure.
