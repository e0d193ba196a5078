r17: release 1.1 from a fresh clone with the pending list empty
================================================================

Run r12 built release 1.1 from a fresh clone of commit 2ebc0d4, whose ``signoff/pending`` still held the DRC window
coverage of review finding R4-1. Runs r13 to r16 read every window and emptied the list (commit 2076a14), and the
later commits change records, the README and our own DRC scripts, not the design, the flow or the sign-off
configuration. This run repeats the release steps at commit 1e6791e, the head at the time, with the list empty.

Commit 1e6791e was cloned into an empty folder with an empty build folder, and ``make signoff`` ran once with an
empty ``HOME``: synthesis and layout of release 1.0, the patched copy and its synthesis, the ECO stage on the release
1.0 database, the GDS and views of both layouts, our own checks on both, and the whole sign-off run of each
configuration with ``--record``. It took 5,655 s and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS ogm_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ogm_mapper-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/ogm_mapper_eco1.toml --release -j 10 --out build/signoff/r17-release`` then ran on the
result and ended on SIGNOFF PASS, 30 checks passed with the record, in 2,851 s.

Both layouts are byte for byte those of runs r12 to r16: the GDS's MD5 sums are
``71994c829678795d7616afb44c6d9b46`` (release 1.0) and ``9a44ac33cb9c35737390a330c31faf1c`` (release 1.1, the layout
whose 384 DRC windows runs r11 and r13 to r16 read), and the ECO layout's DEF is
``8d5f2bc42b849323a7aa480b052a35b6`` in both builds. Every check line and every figure of the two sign-off runs is
that of run r12, in another order and with other run times (compared with the check times and folder names taken
out). Our own checks passed on both layouts: clock report, cell report, scan shift (9 chains), four-state reset on
RTL and netlist, random-start reset at three seeds, and the timing model check at SS and FF.

The clone was then taken to commit a14c9db, which adds the spare-cell check, and ``make eco1-spares`` and
``make eco1-spares-fails`` ran in it without rebuilding anything (the GDS's MD5 sum unchanged): 645 spare cells in 43
clusters, no fault. The failing case found the input that it takes off its tie net and the two flip-flops whose leaf
net it renames in a copy of the table, and nothing else. Commit 3a43da8 then widened the failing case to every rule
of the check (a flip-flop on a far leaf net and one behind a clock gate as well, eight faults); it passed on the
working build of the same layout, not in this clone.

Excerpts: ``r17_signoff.txt`` and ``r17_signoff_eco1.txt`` (sign-off in ``make signoff``), ``r17_release.txt`` (the
release run), ``r17_spare_cells.txt`` (the spare-cell check and its failing case). The ECO layout's clock report, aged
timing reports, timing models, LEF, netlist and STIL file are byte for byte those of run r12's build (compared file by
file), so their excerpts of run r12 stand and were not committed again.

Not covered: this run drew the default DRC window set once in each sign-off run; whole-die coverage rests on the draws
of runs r11 and r13 to r16 on the same GDS.
