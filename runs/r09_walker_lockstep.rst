r09: lockstep run of the walker mutant
======================================

The sign-off mutant run leaves mutant 12 alive: ``rtl/ogm_walker.sv:73: u_walker.last_row stuck at 0 in
'last_column & last_row', in the logic of u_walker.step``. Without the term the walker steps once more in the cycle
where ``finish`` is high. The design review (R3-1) argues that the next load, or the idle walker, hides this step
from the ports. We checked the argument in simulation, with the released RTL and the mutant side by side.

``make mutant-lockstep`` copies ``rtl/`` to ``build/lockstep/walker_last_row``, applies
``tests/mutants/walker_last_row.patch`` with ``patch -p1`` and gives every module of the copy the suffix
``_mutant``. The top ``ogm_tb_lockstep`` drives the released ``ogm_mapper`` from the bench as ``ogm_tb`` does and
feeds the same inputs to the copy. At each rising and falling edge of ``core_clk`` and ``ring_clk`` it compares the
seven output ports and the six pins of each of the ten macros (eight grid banks and two FIFO halves) of the two
copies, four-state, and stops with ``$error`` at the first difference. Monitors bound to the macro models must find
20 macros, so a macro left out of the comparison fails the run. A run passes when the simulator exits cleanly and
its log holds both ``BENCH PASS``, from the bench's own checks of the released copy, and ``LOCKSTEP PASS``.

The six bench tests ran at seeds 1, 2 and 3, 18 runs in all, four simulator processes at a time with one thread
each. The target took 14 s, copy and patch included. It is not part of CI.

.. list-table::
   :header-rows: 1

   * - test
     - core cycles, seeds 1 / 2 / 3
     - ring cycles, three seeds
     - cycles with the walkers' step apart
     - cycles with their stamp outputs apart
   * - ``workload``
     - 21,742 / 21,744 / 21,744
     - 6,117
     - 7,716
     - 14,811
   * - ``hazards``
     - 24,690 / 24,760 / 24,768
     - 6,961
     - 7,542
     - 58,317
   * - ``frames``
     - 68,366 / 72,758 / 66,804
     - 19,504
     - 1,984
     - 151,311
   * - ``edges``
     - 94,293 / 103,249 / 100,567
     - 27,963
     - 582
     - 50,832
   * - ``ring``
     - 89,827 / 88,792 / 89,618
     - 25,161
     - 7,630
     - 155,999
   * - ``resets``
     - 167,470 / 169,027 / 181,633
     - 48,601
     - 4,235
     - 405,632
   * - total
     - 1,431,852
     - 134,307
     - 29,689
     - 836,902

No run found a difference at a port or a macro pin. The last lines of the target:

::

   resets.3: LOCKSTEP PASS: 181633 core and 17037 ring cycles compared
   walker step differed in 29689 cycles, stamp outputs in 836902, with a stamp offered in 0
   MUTANT LOCKSTEP PASS walker_last_row: 18 of 18 runs passed, 1431852 core and 134307 ring cycles compared, 14 s

The mutant was exercised. The two walkers' ``step`` differed in 29,689 cycles, in each ``workload`` run once for
each of its 2,572 accepted triangles, and their stamp outputs differed in 836,902 core cycles. Every one of those
cycles had ``stamp_valid`` low in both copies. These counts are taken at the rising edge of ``core_clk`` and are
reported, not judged.

The check was seen to fail. ``make mutant-lockstep-fails`` runs two patches that the ports can see, each on one
test at seed 1, and passes only when the simulator exits with an error and the first difference is at the expected
pin. The walker's ``finish`` without its last-row term holds the first triangle for good and shows first at the enable
of the FIFO macros. A ring node that leaves the response flag off a local header shows first at ``ring_out_data``.
The target took 4 s:

::

   LOCKSTEP MISMATCH at 1080.576 ns, core cycle 1152, ring cycle 108: u_fifo.u_sram.u_low ce_in is 1, mutant 0
   LOCKSTEP MISMATCH at 1087.611 ns, core cycle 1160, ring cycle 109: ring_out_data is 40, mutant 0
   MUTANT LOCKSTEP FAILS as expected on walker_finish_last_row and ring_response_flag

A scratch copy of the top with one grid bank left out of the comparison stopped at 1 ns with ``LOCKSTEP FAIL: 20
macros in the two copies, 18 compared``.

What this run does not cover:

- It samples the bench's stimulus and proves nothing. The claim of equivalence still rests on the argument in the
  design review, and no sequential equivalence check of the mutant against the RTL was run.
- Only the released ``LANES`` = 4 was run, on the RTL and not on a netlist.
- The bench holds ``scan_en`` low, so scan mode was not exercised.
- The comparison sees the values that each clock edge samples, not changes between edges.
- Both copies start from unknown values, which compare equal. Random start values were not tried.
