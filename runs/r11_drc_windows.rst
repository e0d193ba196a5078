r11: DRC windows of the release 1.1 layout
===========================================

Sign-off's drc check cuts the die into 384 windows (24 x 16, 9.92 um square) and runs the layout deck on a draw of 77
of them. Review finding R4-1 asks that every window be read at least once on the release 1.1 layout. Each run of the
check writes one GDS file for each window it reads, holding the shapes that touch the window and its halo, and
``scripts/drc_windows.py`` finds the window of each file from the shapes' extents and prints each draw's windows and
the union.

Draws
-----

The draw depends on the seed far more than on the layout: seed 1 read 76 of the same 77 windows on the release 1.0
layout (run r07) as on the ECO layout, and the default draw of r07 equals that of release 1.0's sign-off run r08. So
we first listed the windows of many draws cheaply. ``signoff run signoff/ogm_mapper_eco1.toml --only drc --seed N -j 1`` was
started for seeds 1 and 4 to 27, each with its own ``--out``, and stopped once its window files were written and
before the deck ran. These 24 listings plus the default draw (25 draws) reached 246 windows. The growth had nearly
stopped: the last ten draws added 1 to 5 windows each. The windows that no draw reached lie mostly over the bank
macros and in the die's edge strips, where there are few or no standard cells, so sign-off's draw rarely or never
takes them. Reading every window by draws alone would take hundreds more, beyond what a session can run.

The full drc check then ran on the draws that add the most windows, chosen greedily from the listings, each with its
own ``--out`` and 2 or 3 cores. Each read exactly the windows that its listing had given:

.. list-table::
   :header-rows: 1

   * - draw
     - windows read
     - not read by an earlier draw
     - union
     - judged markers
     - markers in rules that stock blocks break (not judged)
     - run time
   * - default (in the release run r12)
     - 77
     - 77
     - 77
     - see r12
     - see r12
     - 
   * - ``--seed 5``
     - 77
     - 49
     - 126
     - 0
     - 49,434 in 15 rules
     - 2,118 s, 3 cores
   * - ``--seed 8``
     - 77
     - 31
     - 157
     - 0
     - 47,354 in 16 rules
     - 2,013 s, 3 cores
   * - ``--seed 9``
     - 77
     - 20
     - 177
     - 0
     - 47,991 in 16 rules
     - 2,059 s, 3 cores
   * - ``--seed 15``
     - 77
     - 12
     - 189
     - 0
     - 49,975 in 15 rules
     - 2,121 s, 3 cores
   * - ``--seed 17``
     - 77
     - 10
     - 199
     - 0
     - 47,833 in 15 rules
     - 2,720 s, 2 cores
   * - ``--seed 25``
     - 77
     - 8
     - 207
     - 0
     - 48,231 in 15 rules
     - 2,768 s, 2 cores
   * - ``--seed 7``
     - 77
     - 7
     - 214
     - 0
     - 48,494 in 16 rules
     - 2,269 s, 3 cores
   * - ``--seed 12``
     - 77
     - 6
     - 220
     - 0
     - 48,349 in 16 rules
     - 2,216 s, 3 cores

Every draw passed with no judged marker. The nine draws read 220 of the 384 windows (57%); 164 were not read, 138 of
them reached by no draw that we listed. ``scripts/drc_windows.py`` over the nine run folders prints the union and the
windows not read, and exits 1, as it must while any is left. The layout that the draws read is byte for byte that of the release run r12.

What stands open
----------------

Full coverage is not reached, and ``signoff/pending`` lists it under ``drc_windows`` with the reason ``tool:``. The
router's marker check over the whole die, which the ECO's final stage requires (0 markers, run r10), stands in for the
windows that were not read. It checks the technology LEF's rules, not the layout deck, so it does not replace it.
Release 1.0 rested on four draws (163 windows, run r07).

Run r13 found that the centre rule used above may place some window files wrongly: twenty files of the 22 draws of
runs r11 and r13 fit no window closely, sixteen of them two neighbouring windows nearly equally. Counted by the
stricter rule of run r13, the nine draws above read 212 windows, not 220.
