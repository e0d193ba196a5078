Runs
====

One row a run that decided something. RTL is frozen as of commit 503e9ac, with the outline of r02 (238.14 x
158.76 um, die area 37,807 um2). Setup and hold are at SS with the aged derates unless marked, in ps. Area is the
cell area without macros, in um2. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - r01 (``LANES`` = 8)
     - 7e1fb1e
     - synthesis
     - -192 (estimate)
     - -74,688
     - 
     - 
     - 
     - 7,898
   * - r01 (``LANES`` = 4)
     - 7e1fb1e
     - synthesis
     - -173 (estimate)
     - -33,716
     - 
     - 
     - 
     - 6,359
   * - r02
     - e48ef1a
     - placement
     - -3.3
     - -13.4
     - 
     - 
     - 
     - 8,320
   * - r03
     - 05d303d
     - routed
     - +49.2
     - 0
     - +5.0 (FF)
     - 3 tracks
     - 0
     - 8,663
   * - r04 attempt 1
     - 05d303d
     - sign-off (netlist unreadable)
     - +49.2
     - 0
     - +5.0 (FF)
     - 3 tracks
     - 0
     - 8,663
   * - r04 attempt 2
     - 3d0fb7d
     - sign-off (stopped)
     - -5,526 (shift)
     - 
     - -72.8 (shift)
     - 3 tracks
     - 0
     - 8,663
   * - r05
     - a097d20
     - sign-off (FAIL: drc, constrained, exceptions)
     - +50.1
     - 0
     - +1.8 (FF)
     - 0
     - 121 (sampled)
     - 8,596
   * - r06
     - 1617489
     - sign-off, timing and drc only (drc FAIL: M4.S.2)
     - +48.4
     - 0
     - +4.6 (FF)
     - 7 tracks
     - 18 (sampled)
     - 8,636
   * - r07 (four draws)
     - 72a624c
     - sign-off, drc only (PASS in each draw)
     - +48.4
     - 0
     - +4.6 (FF)
     - 7 tracks
     - 0 (4 x 77 windows)
     - 8,636
   * - r08 (release 1.0)
     - 08d8e0f
     - whole sign-off from a fresh clone (SIGNOFF PASS)
     - +48.4
     - 0
     - +4.6 (FF)
     - 7 tracks
     - 0 (sampled)
     - 8,636
   * - r09 (walker mutant in lockstep)
     - 56688b6
     - RTL simulation, sign-off mutant 12 beside the RTL (PASS, 18 runs, 1,431,852 core cycles)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r10 (ECO 1 layout)
     - e451eba
     - ECO stage on the release 1.0 database; sign-off logic, timing, layout, gatesim and lvs, own checks (pass)
     - +47.4
     - 0
     - +4.6 (FF)
     - 0 (changed nets only)
     - 
     - 8,726
   * - r11 (DRC windows of 1.1)
     - 2ebc0d4
     - sign-off, drc only, eight seeds besides the default draw (PASS in each); 220 of 384 windows read (212 as run
       r13 counts them)
     - 
     - 
     - 
     - 
     - 0 (220 windows)
     - 8,726
   * - r12 (release 1.1)
     - 2ebc0d4
     - whole sign-off of release 1.0 and of the ECO from a fresh clone (SIGNOFF PASS, both)
     - +47.4
     - 0
     - +4.6 (FF)
     - 
     - 0 (sampled)
     - 8,726
   * - r13 (DRC windows of 1.1, second round)
     - 2ebc0d4
     - sign-off, drc only, thirteen more seeds (PASS in each): 254 of 384 windows read by 22 draws; own clip check
       of all 384 windows
     - 
     - 
     - 
     - 
     - 0 (254 windows); clips 0
     - 8,726
   * - r14 (DRC windows of 1.1, third round)
     - 2ebc0d4
     - sign-off, drc only, 22 more seeds (PASS in each): 299 of 384 windows read by 44 draws; 120 more draws
       listed; own latch-up check of both releases; the deck on the whole GDS stopped after two hours
     - 
     - 
     - 
     - 
     - 0 (299 windows); latch-up 0
     - 8,726
   * - r15 (DRC windows of 1.1, fourth round)
     - 2ebc0d4
     - window files placed by their shapes and checked by their markers: the 44 draws of r11, r13 and r14 read 326
       windows, not 299; sign-off, drc only, 24 more seeds (PASS in each): 360 of 384 windows read by 68 draws
     - 
     - 
     - 
     - 
     - 0 (360 windows)
     - 8,726
   * - r16 (DRC windows of 1.1, fifth round)
     - 2ebc0d4
     - sign-off, drc only, 22 more seeds chosen from 225 more listings (PASS in each): all 384 windows read by
       90 draws; ``--release`` again with ``signoff/pending`` empty: SIGNOFF PASS (30 checks)
     - 
     - 
     - 
     - 
     - 0 (384 windows)
     - 8,726
   * - r17 (release 1.1, fresh clone, pending empty)
     - 1e6791e
     - ``make signoff`` from a fresh clone (both layouts byte for byte those of r12): SIGNOFF PASS for
       ``ogm_mapper`` (28) and ``ogm_mapper-eco1`` (29); ``--release``: SIGNOFF PASS (30); spare-cell check clean
       (a14c9db)
     - +47.4
     - 
     - +4.6 (FF)
     - 
     - 0 (default draw)
     - 8,726
   * - r18
     - af3a630
     - hold at FF between the block's registers, alone and inside a chip wrapper with clock pin transitions of 5 to
       56 ps, both releases: no change (+4.96 and +4.89 ps)
     - 
     - 
     - +4.89 (FF)
     - 
     - 
     - 
   * - r19
     - 315d703
     - the STIL file of both releases read back against the views' netlist: 4 patterns loaded, captured and
       unloaded, 45,668 bits each way, no mismatch
     - 
     - 
     - 
     - 
     - 
     - 
   * - r20
     - 25c4af8
     - flat timing across the hierarchy, setup and hold at SS and hold at FF in both modes: passes; shift hold at SS
       between the two trees falls from +12.03 to +4.07 ps as both pins reach 58 ps of transition
     - +31.95
     - 
     - +4.07 (SS, shift, chip)
     - 
     - 
     - 
   * - r21
     - 37e9230
     - the 645 spare cells of release 1.1 in simulation: every open output at its tied value, clocks running
     - 
     - 
     - 
     - 
     - 
     - 
   * - r22
     - ad528ef
     - ``make signoff`` from a fresh clone with the new own checks: SIGNOFF PASS for ``ogm_mapper`` (28) and
       ``ogm_mapper-eco1`` (29), own checks pass, layouts byte for byte those of r17
     - +47.4
     - 
     - +4.6 (FF)
     - 
     - 0 (default draw)
     - 8,726
   * - r23
     - 5dfb3d1
     - release 1.1's RTL in a scratch bench at both ``LANES`` values: the bounds that the interface now gives for the
       shadows, the end of a sweep and the triangle accept spacing hold
     - 
     - 
     - 
     - 
     - 
     - 
   * - r24
     - 0ef081e
     - release 1.1's RTL in a scratch bench at both ``LANES`` values: the status copies after a ring reset and
       ``STATUS`` bit 3 across a core reset keep the bounds that the interface now gives
     - 
     - 
     - 
     - 
     - 
     - 
