# Utrecht-OGM mapper

`ogm_mapper` is a conservative triangle-to-grid occupancy mapper for one 90-degree sector of an automotive
sensor-fusion accelerator. It takes lidar and obstacle-mesh triangles in polar bin coordinates over a 128-bit
AXI4-Stream, adds each triangle's signed log-odds increment into every cell of a 256 x 128 grid that the triangle
touches, and at each frame pulse decays the grid and streams it out over a 256-bit AXI4-Stream. A daisy-chained
8-bit register ring at 100 MHz carries configuration and status. The block is hardened flat on ASAP7 at 1,066 MHz
(938 ps) for a 15-year aging grade, with eight 256 x 128 grid banks and two 128 x 64 FIFO macros.

![routed layout](runs/images/r12_eco1_routed.png)

The picture is the routed design of release 1.1 (run r12, commit 2ebc0d4; run r17 rebuilt it byte for byte), which
keeps release 1.0's floorplan and every release cell in place: banks in pairs along the north edge with their lanes
and output registers in the channels between them, FIFO macros by the west pins, setup, walker and coverage array in
the south band. Pink is M6/M7, which carries the grid data up to the north pins and the clock trunk.

## Status

Release 1.1 is the first change after release 1.0: `OVERRUN_COUNT` holds at 255 instead of wrapping, `CONTROL` bit 1
clears it, `STATUS` bit 3 shows the clear pending, and 645 spare cells are added. It is built as a functional ECO on
the routed database of release 1.0, whose RTL, flow scripts and database stay as they are, so `make` still rebuilds
release 1.0. The change is a patch in `eco/` that make applies to a copy of the sources; the ECO stage and its
sign-off configuration `signoff/ogm_mapper_eco1.toml` (`ogm_mapper-eco1`) are described in the specification (ECO 1)
and the integration notes (Release 1.1).

Release 1.1 is commit 1e6791e (tag `release-1.1`), the first with `signoff/pending` empty. From a fresh clone of it
with an empty build folder and an empty `HOME`, `make signoff` rebuilt release 1.0 and the ECO, ran our own checks on
both layouts and the whole sign-off run of each configuration (run r17, 94 min). Both ended on **SIGNOFF PASS**:
`ogm_mapper` with 28 checks passed, `ogm_mapper-eco1` with 29 (frozen included: no release cell moved, 8 removed, 730
added). `signoff run signoff/ogm_mapper_eco1.toml --release` then ran on its result: **SIGNOFF PASS** with 30 checks
passed, record included, in 2,851 s (`runs/excerpts/r17_release.txt`). Release 1.1 is therefore signed off, and
release 1.0 stays signed off. `make signoff` at commit ad528ef, with the own checks added since (flat timing, STIL and
spare-cell simulation), rebuilt both layouts byte for byte and ended on the same two SIGNOFF PASS lines (run r22).

Both layouts of run r17 are byte for byte those that commit 2ebc0d4 built first from a fresh clone (run r12, with the
same sign-off lines and figures), on which the DRC draws ran. The ECO layout's clock report matches release 1.0's
(insertion within 2 ps, the clock wire above the leaf buffers unchanged; run r10), and hold at FF is +4.6 ps in both
modes. Review finding R4-1 asked that sign-off's DRC read every one of the die's 384 windows of the ECO layout. Its
draws favour windows by their standard cells, and take a window with no cell (over the macros, in the die's margins
and in the core's empty corner) about once in 48 draws, so this took 90 full draws, each with its own `--seed` and
`--out` (runs r11 and r13 to r16): together they read all 384 windows, each draw clean, as `scripts/drc_windows.py`
places their window files (run r16). Our own clip check (`make eco1-drc-clips`, run r13), latch-up check
(`make eco1-latchup`, run r14) and spare-cell checks (`make eco1-spares`, run r17, and `make eco1-spares-sim`, run
r21) stay as extra cover; none of them is sign-off. The figures below come from run r12 unless named; runs r17 and
r22 gave the same.

Release 1.0 is commit 08d8e0f (tag `release-1.0`). From a fresh clone with an empty build folder, `make signoff` ran
once from synthesis to the whole run of the sign-off command `signoff` (run r08), and
`signoff run signoff/ogm_mapper.toml --release` ran on its result. Both ended on **SIGNOFF PASS** (28 checks passed,
and 29 with the record in the release run). Release 1.0 stays signed off, and `make` still rebuilds it: runs r12, r17
and r22 rebuilt its layout byte for byte and signed it off again. Its own checks (`make own-checks`: clock report,
cell report, scan shift, four-state reset, random-start reset and the timing model check) passed in runs r08, r12 and
r17; the flat timing check and the STIL check, added to them later, passed on both releases in runs r19 and r20 and
again in run r22. Its DRC was clean in four draws of 77 windows (run r07).

Since release 1.1 only the documents changed: the interface and the integration notes now give the status shadows'
lag and their behaviour in a core reset, the edge at which a sweep ends, the triangle accept spacing and the rules for
a ring reset of one node (run r23), and the first status copies after a ring reset and the tail of `STATUS` bit 3
across a core reset (run r24). The design is the same.

| target | limit | release 1.0 | release 1.1 | source |
|---|---|---|---|---|
| instances (planned size) | about 48,000 | 46,255 at `LANES` = 4 | 46,443 | sign-off `synth_cells`, r08 / r12 |
| triangle interval x100 | 200 or less | 200 | 200 | bench `workload`, r08 / r12 |
| stamp interval x100 | 200 or less | 200 | 200 | bench `workload`, r08 / r12 |
| mesh stamp interval x100 | no goal | 229 | 229 | bench `workload`, r08 / r12 |
| setup slack at SS (aged), func / shift | 0 or better | +48.4 / +891.3 ps | +47.4 / +891.3 ps | sign-off, r08 / r12 |
| hold slack at SS / FF, func and shift | 0 or better | func +14.1 / +4.6 ps, shift +11.8 / +4.6 ps | func +14.1 / +4.6 ps, shift +10.2 / +4.6 ps | sign-off, r08 / r12 |
| insertion delay at SS, every sink | 350 ps | 207 to 298 ps (both trees) | 207 to 298 ps (both trees) | clock report, r08 / r12 |
| skew at SS, every sink | 80 ps | 38.7 ps | 38.8 ps | clock report, r08 / r12 |
| clock transition, every clock pin, corner and mode | 60 ps | 41.7 ps worst | 47.7 ps worst | clock report, r08 / r12 |
| clock wire on M6/M7 above leaf buffers | 90% or more | 98.2% | 98.2% | clock report, r08 / r12 |
| SLVT share | 25% or less | 5.5% | 5.4% | cell report, r08 / r12 |
| hold buffers | under 10% of cell area | 3.5% | 3.5% | cell report, r08 / r12 |
| static IR drop | 2% per rail | 0.77% VDD, 0.71% VSS (5.38 mV) | 0.77% VDD (5.38 mV) | sign-off, r08 / r12 |
| power on the workload | no limit | 84.5 mW, 56.1 mW of it in the macros | 84.6 mW, 56.1 mW of it in the macros | sign-off, r08 / r12 |
| DRC | no class beyond a stock block's | 0 judged markers (4 draws of 77 windows) | 0 judged markers (90 draws, all 384 windows); own clip check of all 384: 0; own latch-up check: 0 | sign-off, r07 and r08; r11 to r16 |
| outline | 37,807.2 um2 at most | 238.14 x 158.76 um, 37,807 um2 | unchanged | sign-off `goals`, r08 / r12 |
| scan chains | 9, shift clean | 9 (8 x 1,414 to 1,415, 1 x 98), clean | the 9 chains of 1.0, clean (new registers off the chains) | scan run, r08 / r12 |
| mutants caught | 85% / 70% in control | 93.3% (28 of 30) / 100% (20 of 20) | 93.3% (28 of 30) / 100% (20 of 20) | sign-off `mutants`, r08 / r12 |
| release cells moved by the ECO | 0 | | 0 | sign-off `frozen`, r12 |
| cells added by the ECO | twice the estimate of 705, 1,410 | | 730 (645 spare) | sign-off `frozen`, r12 |

Every timing figure that involves a macro rests on its typical-only view with the 10% derate, so it is an estimate,
and so is the macros' share of power and IR drop. Sign-off's report excerpts, our own reports and the aged timing
reports are in `runs/excerpts/`. The run records are in `runs/`.

### RTL freeze

RTL is frozen as of commit 503e9ac, with `LANES` = 4 and the outline above (238.14 x 158.76 um, die area 37,807 um2,
from the floorplan of run r02), which the limits now hold as a goal. Since then the RTL changed once, for review
finding R3-2 (assertions wait for the reset, in simulation-only code); the synthesized netlist is unchanged. Release
1.1 leaves `rtl/` as it is: its RTL change is the patch `eco/eco1.patch`, applied to a copy at build time.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, every rule a test needs), design review, integration notes |
| `rtl/` | SystemVerilog of the block, one module a file |
| `sim/` | simulation models of the two macros |
| `model/` | reference model, the bench's scoreboard |
| `tb/` | self-checking testbench |
| `murphi/` | models of the replay rules (`make model`) |
| `constraints/` | SDC by mode and the grade change |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and final scripts, one a stage |
| `eco/` | ECO 1 of release 1.1: the patch of RTL, bench and model, and the scripts of the ECO stage |
| `tests/mutants/` | patches of single mutants for the lockstep runs |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools (see `tools/README.rst`) |
| `runs/` | the table of runs and a record of each |
| `tests/cases/` | inputs that the project writes itself |

## Use

The tools needed are the sign-off command `signoff` (the project's sign-off), the four tools listed in
`tools/README.rst`, OpenROAD, KLayout, Verilator and Rumur (Debian package `rumur`, for `make model` only), and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is the build folder; on a development machine it may
be a link to a cache folder.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design and bench checks, synthesis, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence
check of the placed netlist against the RTL, `signoff run --early` on the placed design in both modes, the floorplan
check and its failing case, and the bench on the `LANES` = 8 top.

It also runs the bench top that counts the FIFO macros' accesses (`make sim-macros`), the check that no file
outside `tools/` names the four tools, and sign-off's lock, design, bench and mutant checks on the patched copy of
release 1.1 (`make eco1-function-checks`).

Other targets: `make synth`, `make pnr`, `make pnr-final`, `make gds`, `make views` (GDS, LEF, Liberty at SS and FF,
scan-inserted netlist, SPEF, SDC per mode and corner, STIL scan chains and the clock report in `build/views`),
`make timing-reports` (setup and hold at SS with aging and hold at FF, both modes), `make model-check`,
`make flat-timing` and `make flat-timing-fails` (timing between the block's registers inside a chip wrapper),
`make stil-sim` and `make stil-sim-fails` (load, capture and unload of every scan cell as the STIL file lists it),
`make own-checks` and `make own-checks-fails`, `make signoff` (every stage of release 1.0 and of the ECO, the views,
our own checks and the whole sign-off run of each, which record their figures in `runs/signoff.csv`), `make model`,
`make model-faults`, `make early`, `make sim-lanes8`, `make mutant-lockstep` and `make mutant-lockstep-fails` (a
sign-off survivor beside the RTL, outside CI). For the ECO: `make eco1-src` (the patched copy in `build/eco1/src`),
`make eco1-synth`, `make eco1-layout`, `make eco1-gds`, `make eco1-views` (its views in `build/eco1/views`),
`make eco1-own-checks`, `make eco1-function-checks` (in CI), and `make eco1-drc-clips` with
`make eco1-drc-clips-fails` (the platform's DRC deck on flat clips of the windows that sign-off's draws did not read,
listed in `runs/r13_drc_windows.txt`; KLayout's Python module in `$PYTHON_EXE`), `make eco1-spares` with
`make eco1-spares-fails` (the spare cells' mix, places, ties, outputs and clocks against the specification and the
integration notes), `make eco1-spares-sim` with `make eco1-spares-sim-fails` (every spare output at its tied value in
simulation), and `make eco1-latchup` with `make eco1-latchup-fails` (the latch-up distance on the whole GDS;
`make latchup` for release 1.0), and `make drc-windows-fails` (the placing of sign-off's DRC window files by
`scripts/drc_windows.py`). The chip team's notes are in `doc/integration.rst`.

## Known weaknesses

- Two mutants survive sign-off's bench (28 of 30 caught). The FIFO macro held enabled in idle cycles is caught by our
  own top `ogm_tb_macros`, which sign-off does not run because its bench may not reach inside the design. The
  walker's step without its last-row term is, by our reasoning and a lockstep run (`make mutant-lockstep`, run r09:
  18 runs, no difference), equivalent at the ports and the macro pins (design review R3-1). Release 1.1's patched
  copy keeps the same two survivors and no other.
- The FakeRAM macros are streamed as empty cells in the GDS, since the kit has no layout for them. Sign-off checks
  the block's wires against their LEF pins but nothing inside them, and LVS traces to their pins only.
- Sign-off's DRC reads 77 of the die's 384 windows in a draw. Release 1.0 rests on four draws (163 of 384 windows,
  run r07, the same when counted again by the rules of runs r13 and r15). Release 1.1 was read in full only by
  90 draws (runs r11 and r13 to r16), chosen from listings of about 450 seeds, since a draw takes a window with no
  cell about once in 48 draws; a later layout needs the same again. The placing of each draw's window files is our own
  (`scripts/drc_windows.py`), checked against the draw's markers. A run of the deck on the whole GDS at once did not
  finish in two hours (run r14).
- The block's worst internal hold slack at FF is +4.6 ps in both modes. A chip that times the block flat may read
  it a few picoseconds worse than the block alone reads it (integration notes, Timing model). Our flat timing check
  (`make flat-timing`, runs r18 and r20) reads the views inside a minimal chip wrapper and finds no change within
  either clock tree for pin transitions up to 58 ps, but it has no real chip's tree or constraints.
- In scan shift the two clock pins' drivers are an uncommon clock path. With one `BUFx12f` at each pin, shift hold at
  SS between the two trees fell from +12.0 ps to +4.1 ps as the pins' transition rose to 58 ps (run r20), so the chip
  must drive both pins from one net or time its drivers against that slack (integration notes, Shift mode).
- The five registers that ECO 1 adds and its 86 spare flip-flops are not on the scan chains, so they have no scan
  access. The spare cells are checked for their cells, places, ties, open outputs and clocks
  (`make eco1-spares`) and simulated only with their inputs tied (`make eco1-spares-sim`, run r21), not in use.
- Delivery of a command whose request rises at the edge at which a ring reset takes effect rests on `core_clk` being
  more than three times as fast as `ring_clk` (interface, Resets).
- The timing model's clock-to-output arcs are nominal, so the chip must derate the instance. The model check's late
  ring outputs read up to 8.2 ps short of the layout against a 10 ps margin (integration notes, Model check).
- The scan chains' STIL file has not been read by a test-generation tool, since none on this machine serves a block
  of this size. Our STIL check (`make stil-sim`, run r19) loads four random patterns into every cell as the file
  describes it, captures once and unloads, on the views' netlist at zero delay. It generates no patterns, grades no
  faults and checks no timing of shift or capture.
- Our timing reports time the layout with the router's extraction, which read func setup at SS 16 ps below
  sign-off's figure on the same layout.
- The equivalence check of our own flow compares registers free, not paired, and with `golden_x: dont_care`. A
  paired run found no partner for 144 of the reference's registers and gave no answer (`tools/README.rst`).
- CI now also runs sign-off's lock, design, bench and mutant checks on the patched copy of release 1.1. With coverage
  as well it passed in 1,236 s in a fresh clone with an empty `HOME` on an idle machine (commit f5e5629), just over
  the 20-minute aim, so coverage of the patched copy is left to `make signoff` (run r12: 99.3% of lines). Without it
  CI passed in 1,172 s (19.5 min) at commit fe00bd3, in 1,171 s at commit 8b6808b, in 1,287 s at commit 1021e50 with
  four sign-off DRC draws running beside it, in 1,150 s at commit 2076a14, in 1,176 s at commit a14c9db, in 1,199 s at
  commit 1ee72d4, in 1,267 s at commit a20c0df (with short own-check runs beside it), in 1,270 s at commit 437a894,
  each in a fresh clone with an empty `HOME`, in 1,367 s at commit 5dfb3d1 and 686 s at commit 0ef081e on the CI
  machine, and in 603 s at commit ff49c11 in a fresh clone with an empty `HOME`. The patched copy's bench takes most
  of that time. On the build of run r22, sign-off's bench check on it took 748 s, 11 minutes of it in compiling the
  bench, because the bench compiler inlines the command test and its ring-access tasks into one function of about
  137,000 lines of C++. Marking those tasks not to be inlined was refused by the compiler, since they use the bench's
  own variables. Release 1.0's bench check took 56 s in CI.
- The bounds that the interface gives for the status shadows' lag, also after either reset, the end of a sweep and
  the triangle accept spacing are derived from the RTL and were checked only by scratch benches (runs r23 and r24).
  No test in the repository checks them, and the reference model does not time the shadows. The bounds after a core
  reset hold for a `ring_clk` period of up to 14.8 ns, as the interface and the integration notes state. That limit
  comes from reasoning (run r24) with a synchronizer that loses an edge, which no bench run here models.
- A ring reset of one node while a packet is on the ring leaves that node and the nodes after it out of step, since
  forwarded bytes cannot be recalled and a packet has no start marker. The chip must keep to the rule of the
  integration notes (Resets) and reset the whole ring otherwise.
- The replay queue's match against queued entries never changes an outcome under the current issue rule, by the
  Murphi models; it is kept for order if the queue's priority ever changes.
