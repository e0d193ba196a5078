# Utrecht-OGM mapper

`ogm_mapper` is a conservative triangle-to-grid occupancy mapper for one 90-degree sector of an automotive
sensor-fusion accelerator. It takes lidar and obstacle-mesh triangles in polar bin coordinates over a 128-bit
AXI4-Stream, adds each triangle's signed log-odds increment into every cell of a 256 x 128 grid that the triangle
touches, and at each frame pulse decays the grid and streams it out over a 256-bit AXI4-Stream. A daisy-chained
8-bit register ring at 100 MHz carries configuration and status. The block is hardened flat on ASAP7 at 1,066 MHz
(938 ps) for a 15-year aging grade, with eight 256 x 128 grid banks and two 128 x 64 FIFO macros.

![routed layout](runs/images/r08_routed.png)

The picture is the routed design of release 1.0 (run r08, commit 08d8e0f): banks in pairs along the north edge with
their lanes and output registers in the channels between them, FIFO macros by the west pins, setup, walker and
coverage array in the south band. Pink is M6/M7, which carries the grid data up to the north pins and the clock trunk.

## Status

Release 1.0 is commit 08d8e0f. From a fresh clone with an empty build folder, `make signoff` ran once from synthesis
to the whole run of the sign-off command `signoff` (run r08), and `signoff run signoff/ogm_mapper.toml --release` ran
on its result. Both ended on **SIGNOFF PASS**: the first with 28 checks passed and
five not applicable (frozen, antenna, rebuilt, levels, faults; record only wrote the figures), the release run with
29 passed, record included. The block is signed off at release 1.0. The commits after 08d8e0f add only the
records of that run, its figures in `runs/signoff.csv` and these notes.

`signoff/pending` is empty. The project's own checks (`make own-checks`: clock report, cell report, scan shift,
four-state reset, random-start reset and the timing model check) passed in the same `make signoff`.

Sign-off's DRC reads a sample of 77 of the die's 384 windows. On this layout it was clean in the default draw and
in three further draws (`--seed 1` to `3`, run r07), and the layout of r08 is byte for byte the one those draws read.

| target | limit | measured | source |
|---|---|---|---|
| instances (planned size) | about 48,000 | 46,255 at `LANES` = 4 | sign-off `synth_cells`, r08 |
| triangle interval x100 | 200 or less | 200 | bench `workload`, r08 |
| stamp interval x100 | 200 or less | 200 | bench `workload`, r08 |
| mesh stamp interval x100 | no goal | 229 | bench `workload`, r08 |
| setup slack at SS (aged), func / shift | 0 or better | +48.4 / +891.3 ps | sign-off, r08 |
| hold slack at SS / FF, func and shift | 0 or better | func +14.1 / +4.6 ps, shift +11.8 / +4.6 ps | sign-off, r08 |
| insertion delay at SS, every sink | 350 ps | 207 to 298 ps (both trees) | clock report, r08 |
| skew at SS, every sink | 80 ps | 38.7 ps | clock report, r08 |
| clock transition, every clock pin, corner and mode | 60 ps | 41.7 ps worst | clock report, r08 |
| clock wire on M6/M7 above leaf buffers | 90% or more | 98.2% | clock report, r08 |
| SLVT share | 25% or less | 5.5% | cell report, r08 |
| hold buffers | under 10% of cell area | 3.5% | cell report, r08 |
| static IR drop | 2% per rail | 0.77% VDD, 0.71% VSS (5.38 mV) | sign-off, r08 |
| power on the workload | no limit | 84.5 mW, 56.1 mW of it in the macros | sign-off, r08 |
| DRC | no class beyond a stock block's | 0 judged markers (4 draws of 77 windows) | sign-off, r07 and r08 |
| outline | 37,807.2 um2 at most | 238.14 x 158.76 um, 37,807 um2 | sign-off `goals`, r08 |
| scan chains | 9, shift clean | 9 (8 x 1,414 to 1,415, 1 x 98), clean | scan run, r08 |
| mutants caught | 85% / 70% in control | 93.3% (28 of 30) / 100% (20 of 20) | sign-off `mutants`, r08 |

Every timing figure that involves a macro rests on its typical-only view with the 10% derate, so it is an estimate,
and so is the macros' share of power and IR drop. Sign-off's report excerpts, our own reports and the aged timing
reports are in `runs/excerpts/`. The run records are in `runs/`.

### RTL freeze

RTL is frozen as of commit 503e9ac, with `LANES` = 4 and the outline above (238.14 x 158.76 um, die area 37,807 um2,
from the floorplan of run r02), which the limits now hold as a goal. Since then the RTL changed once, for review
finding R3-2 (assertions wait for the reset, in simulation-only code); the synthesized netlist is unchanged.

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

It also runs the bench top that counts the FIFO macros' accesses (`make sim-macros`) and the check that no file
outside `tools/` names the four tools.

Other targets: `make synth`, `make pnr`, `make pnr-final`, `make gds`, `make views` (GDS, LEF, Liberty at SS and FF,
scan-inserted netlist, SPEF, SDC per mode and corner, STIL scan chains and the clock report in `build/views`),
`make timing-reports` (setup and hold at SS with aging and hold at FF, both modes), `make model-check`,
`make own-checks` and `make own-checks-fails`, `make signoff` (every stage, the views, our own checks and the whole
sign-off run, which records its figures in `runs/signoff.csv`), `make model`, `make model-faults`, `make early`,
`make sim-lanes8`. The chip team's notes are in `doc/integration.rst`.

## Known weaknesses

- Two mutants survive sign-off's bench (28 of 30 caught). The FIFO macro held enabled in idle cycles is caught by our
  own top `ogm_tb_macros`, which sign-off does not run because its bench may not reach inside the design. The
  walker's step without its last-row term is, by our reasoning and a lockstep run, equivalent at the ports and the
  macro pins (design review R3-1).
- The FakeRAM macros are streamed as empty cells in the GDS, since the kit has no layout for them. Sign-off checks
  the block's wires against their LEF pins but nothing inside them, and LVS traces to their pins only.
- DRC rests on four draws of 77 windows each, not on the whole die.
- The timing model's clock-to-output arcs are nominal, so the chip must derate the instance. The model check's late
  ring outputs read up to 8.2 ps short of the layout against a 10 ps margin (integration notes, Model check).
- The scan chains' STIL file has not been read by a test-generation tool, and the scan shift run is at zero delay and
  checks shifting only, not capture.
- Our timing reports time the layout with the router's extraction, which read func setup at SS 16 ps below
  sign-off's figure on the same layout.
- The equivalence check of our own flow compares registers free, not paired, and with `golden_x: dont_care`.
- The replay queue's match against queued entries never changes an outcome under the current issue rule, by the
  Murphi models; it is kept for order if the queue's priority ever changes.
