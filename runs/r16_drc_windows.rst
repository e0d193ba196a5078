r16: DRC windows of release 1.1, fifth round: the last 24 windows
==================================================================

After run r15, 68 full draws of sign-off's drc check had read 360 of the die's 384 windows of the release 1.1
layout, all clean, and 24 windows, 18 of them with no cell's origin, had not been drawn. This run drew again until
every window had been read. The sign-off command is the same (signoff 1.6d), and so is its check: a draw of 77
windows that favours windows by their standard cells. The layout is the one of run r12, byte for byte (the GDS's MD5
sum ``9a44ac33cb9c35737390a330c31faf1c``), and the window files are placed by ``scripts/drc_windows.py`` as in run
r15.

Listings
--------

Of the 87 listings of run r15, nine named a window still unread. For the other 15 we listed the windows of 225 more
draws (seeds 222, 224 to 226 and 228 to 448), each a drc-only run with its own ``--out`` and one core, stopped once
its 77 window files were written (241 s on average), with the files placed by the script's rule: every file of every
listing was placed. The last window found, (19,2), came in the 213th of these listings, at seed 436: it holds 3,391
filler and tap cells and no logic cell, and no listing or full draw of the 434 other seeds up to 435 had placed a file
in it. As before,
the commands that listed the draws are not part of the repository, and only full runs count as read.

Full draws
----------

Full draws ran, up to five side by side with two cores each while the listing went on with the other five cores,
each on the listed seed that added the most windows not yet read or promised by a draw already running. Each of the
22 read exactly the windows that its listing had placed. Each passed with no judged marker:

.. list-table::
   :header-rows: 1

   * - draw
     - windows not read by an earlier full run
     - union
     - markers in rules that stock blocks break (not judged)
     - run time
   * - runs r11, r13, r14 and r15 (default and 67 seeds)
     - 
     - 360
     - see r11, r13, r14 and r15
     - see r11, r13, r14 and r15
   * - ``--seed 72``
     - 1
     - 361
     - 48,327 in 16 rules
     - 3,073 s
   * - ``--seed 179``
     - 1
     - 362
     - 49,123 in 16 rules
     - 3,146 s
   * - ``--seed 67``
     - 1
     - 363
     - 49,617 in 15 rules
     - 3,241 s
   * - ``--seed 204``
     - 1
     - 364
     - 51,106 in 15 rules
     - 3,258 s
   * - ``--seed 87``
     - 1
     - 365
     - 51,057 in 16 rules
     - 3,269 s
   * - ``--seed 224``
     - 2
     - 367
     - 49,592 in 15 rules
     - 2,962 s
   * - ``--seed 231``
     - 2
     - 369
     - 48,537 in 16 rules
     - 2,969 s
   * - ``--seed 215``
     - 1
     - 370
     - 49,321 in 16 rules
     - 2,987 s
   * - ``--seed 216``
     - 1
     - 371
     - 49,419 in 15 rules
     - 3,084 s
   * - ``--seed 242``
     - 1
     - 372
     - 50,503 in 15 rules
     - 3,083 s
   * - ``--seed 250``
     - 1
     - 373
     - 49,029 in 16 rules
     - 3,249 s
   * - ``--seed 254``
     - 1
     - 374
     - 48,773 in 16 rules
     - 3,175 s
   * - ``--seed 255``
     - 1
     - 375
     - 49,509 in 15 rules
     - 3,191 s
   * - ``--seed 269``
     - 1
     - 376
     - 49,353 in 16 rules
     - 3,273 s
   * - ``--seed 271``
     - 1
     - 377
     - 50,956 in 15 rules
     - 3,336 s
   * - ``--seed 299``
     - 1
     - 378
     - 48,751 in 16 rules
     - 3,144 s
   * - ``--seed 283``
     - 1
     - 379
     - 50,636 in 15 rules
     - 3,286 s
   * - ``--seed 319``
     - 1
     - 380
     - 49,535 in 16 rules
     - 3,222 s
   * - ``--seed 327``
     - 1
     - 381
     - 48,960 in 15 rules
     - 3,116 s
   * - ``--seed 337``
     - 1
     - 382
     - 48,660 in 16 rules
     - 3,157 s
   * - ``--seed 391``
     - 1
     - 383
     - 49,297 in 15 rules
     - 2,809 s
   * - ``--seed 436``
     - 1
     - 384
     - 49,703 in 16 rules
     - 2,863 s

``scripts/drc_windows.py --output runs/r16_drc_windows.txt`` over the 90 run folders writes the union, the
windows not read and the marker check of each draw (``runs/r16_drc_windows.txt``, generated). Over all 90 full draws, each window that a draw placed holds at least 116 of its markers, and no other window more than 20.
``scripts/drc_stock_rules.py`` over the same 90 folders names the same 16 rules as run r13, so ``runs/r13_drc_stock_rules.txt`` stands for them. Sign-off's lines for each new draw are in ``runs/excerpts/r16_drc_runs.txt``.

Outcome
-------

Sign-off's own check has now read all 384 windows of the release 1.1 layout over 90 full draws, with no judged marker in any, so ``signoff/pending`` loses its row ``drc_windows`` and is empty. ``signoff run signoff/ogm_mapper_eco1.toml --release -j 10 --out build/signoff/r16-release`` then ran on the same build (the layout of run r12, byte for byte) with the pending list empty, while the last two draws ran beside it: SIGNOFF PASS with 30 checks passed, record included, in 2,975 s (``runs/excerpts/r16_release.txt``). Over the 90 full draws, 257 of the 6,930 window files fell in the 136 windows that hold no cell's origin, 2.9 a draw, so that each such window comes about once in 48 draws.
