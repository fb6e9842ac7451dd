# Salmonberry-RXE

Salmonberry-RXE is the ownership-prefetching store receive engine of one coherent link port. It takes reordered 64-byte
stores from the link layer, asks the device cache whether it owns each line, requests ownership from the home for the
lines it does not own, merges the stores while ownership is pending, and writes each owned line into the device cache.
Snoops from the home are answered from the engine's own tags. The block is one flat level, `rxe`, with 14 SRAM macros,
built on ASAP7 with the metal stack cut at M7 and timed at 850 MHz at the slow corner.

![Routed rxe](doc/images/layout.png)

The picture shows the final layout of run `route-9`, release 1.0 (`make layout-image` draws it from the final DEF): the
store-queue macros in the west band, the bank quad in the north-east with each mask macro beside its data macro,
and the standard cells between them (flops and clock gates dark blue, buffers green, other cells and fill light
blue, the hatched band a placement blockage).

## Status

The design is **signed off**, and this is release 1.0 (`doc/release.rst`). Run `route-9` (`runs/route-9.rst`),
one `make signoff` from a clean checkout of commit 47e52ce into an empty build folder, gives SIGNOFF PASS with
all 28 checks passed, and every own check and the views check pass. During the run the checkout was moved to
b007a6d, which empties `signoff/pending` and changes no input of the flow. Setup (+15.2 ps at SS) and hold
(+5.0 ps at FF) are met at every corner, slew passes at every corner, and the kit's DRC deck finds no marker.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup | 1,176 ps at SS, 5% OCV, 35 ps setup uncertainty | met: +15.2 ps at SS (flow and sign-off agree) | `route-9`, sign-off |
| hold | met at every corner | met: +5.0 ps at FF, +11.1 ps at TT, +21.2 ps at SS | `route-9`, sign-off |
| port budgets | 530/470 ps link, 410 ps device cache, 5 ns register port | in the SDC and timed by sign-off; port skew passes (`clocks`, 17.6 ps at SS) | `route-9`, sign-off |
| routing | no global-route overflow, no DRC marker | 0 overflow, 0 router markers and 0 antenna violations after detailed routing and each ECO round; sign-off: `routing`, `drc` and `lvs` pass | `route-9` |
| clock insertion, skew | at most 350 ps and 80 ps from the corner pin | 341.7 ps and 43.5 ps at SS, 251.7 ps and 40.5 ps at FF (`tests/clock/insertion_skew.tcl`) | `route-9`, routed |
| clock slew | 60 ps at TT at clock pins (sign-off) | sign-off 56.6 ps at TT; own check 110.3 ps worst against 320 ps at every tree pin | `route-9` |
| SLVT share | at most 35% of cells | 10.7% of 87,816 logic cells (`tests/vt/slvt_share.py`) | `route-9` |
| outline | 1.25:1, 50% starting utilization | 234.9 x 187.9 um core, 49.8% | `route-3` (outline frozen) |
| layers | M1 to M7, nothing above | no shape on M8, M9 or their vias (`tests/gds/no_upper_metal.py`) | `route-9` |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode | 15 views; pins and 44 port paths agree with flat timing within 0.38 ps at SS and FF (`make views-check`) | `route-9` |
| static IR drop | 3% per rail, one feed point a rail per 40 x 40 um on M7 | 2.41% VDD, 2.45% VSS at `u_store_in.u_copy.u_macro`, at 116.8 mW (macros 89.3 mW) | `route-9`, sign-off |
| scan | eight chains by domain, shift through every chain | every chain shifts (`tests/scan/scan_shift.py`) | `route-9` |
| reset | no control output unknown after reset | RTL and final netlist pass (`tests/xprop/`) | `route-9` |
| response without data | within 5 cycles of the snoop | assertion in every bench run, passing | bench |
| throughput | 500 store lines, 1,000 snoops, 1,000 requests per 1,000 cycles | 500, 1,000, 1,000 | bench `test=workload` |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.7%; 30 of 30 and 19 of 20 | `route-9`, sign-off |
| size | about 50,000 placed cells (estimate), 14 macros | 79,561 cells after synthesis, 87,816 logic cells routed, 14 macros | `route-9` |

The size is 60 to 100% above the requirements' estimate. `doc/plan.rst` (Size) says where the cells go and why
`POT_ENTRIES` is 24, the smallest size the architects accept.

## Using the repository

You need the tools installed on the build machine: the `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and, for the protocol models, Debian's `rumur`. The
ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`; nothing of it is kept here.

| command | what it does |
|---|---|
| `make ci` | the test command, its parts side by side: lock, design, bench, coverage and mutants by `signoff`, the flow through global placement and scan stitching with its landing checks, `signoff --early` on the placed database, the floorplan and scan check, and the own checks on their bad inputs |
| `make signoff` | the whole flow to GDS with the routed ECO (each stage reruns only when its sources change), then the full `signoff` run, the project's own checks and the hand-off views with their check side by side; fails if any fails |
| `make place`, `make cts`, `make route`, `make gds` | the flow up to a stage |
| `make eco` | the flow through the three rounds of the routed-design ECO (part of `make signoff`) |
| `make layout-image` | the picture of the final layout, in `build/flow/reports/layout.png` (`doc/images/layout.png` is a copy) |
| `make views`, `make views-check` | the hand-off views from the final layout, and their check (part of `make signoff`) |
| `make mutant-proof` | the equivalence proof of the one surviving mutant (outside CI, about 30 minutes on 4 jobs) |
| `make own-checks` | the project's own checks on the final layout |
| `make model` | the two Murphi protocol models (outside CI, about two minutes) |

The build writes to `build/`. On 11 threads `route-9` took 2 hours 17 minutes from synthesis to the end of
detailed routing (global placement 17 minutes, the repair on the global route 31, detailed routing 69), then 42,
45 and 50 minutes for the three ECO rounds with their incremental routes, 8 for the final stage and 40 for
sign-off on 8 jobs, about 5 hours 4 minutes in all. `make
signoff` runs `signoff`, the own checks and the views side by side.
`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to `runs/signoff.csv`.

## Own checks

The `signoff` command does not measure some of the targets, so the project checks them itself (`tests/`, run by
`make own-checks`, each seen to fail on a bad input by `make own-checks-faults`):

| check | target | script |
|---|---|---|
| clock insertion and skew | at most 350 ps and 80 ps from the corner pin, every corner and mode | `tests/clock/insertion_skew.tcl` |
| clock slew | the SDC's clock-path limit at every clock-tree pin, corner and mode | `tests/clock/clock_slew.tcl` |
| SLVT share | at most 35% of cells | `tests/vt/slvt_share.py` |
| starting utilization and outline | 50% and 1.25:1 | `scripts/check_floorplan.py` (in CI) |
| no upper metal | no shape on M8, M9 or their vias in the GDS | `tests/gds/no_upper_metal.py` |
| scan shift | every chain shifts a pattern through | `tests/scan/scan_shift.py` |
| reset | no control output unknown after reset, four-state Icarus | `tests/xprop/` |

## RTL freeze

The RTL is frozen at commit 8fa25dd, the RTL of run `route-1`. From here an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message. The bench and the checks are not frozen.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and sizes
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/design_review.rst`: the review findings and what covers each
- `doc/release.rst`: the release note of release 1.0
- `doc/integration.rst`: what the chip integrator needs: pins, clock, power, views and their rebuild
- `doc/protocol_model.rst`: the protocol models and their results
- `runs/`: the run table and the records of the runs that decided something

## Not done yet

- Setup is met with 15.2 ps to spare, but the ECO's repair reads about +15 ps in every round while the first
  round's routed layout came out at -44.3 ps, since nets that the repair builds are timed without wire until the
  next extraction. Three rounds are what close it, and each takes 42 to 50 minutes whatever the count of nets.
- Holding the tag array and snoop unit to the plan's middle column with their compare logic was not tried (a
  region of their registers alone was rejected, `runs/place-6.rst`). The snoop match stage meets timing.
- CI took 32 minutes (1,922 s) on a clean clone on 4 cores beside `route-9`, and 25 minutes (1,503 s) on its own
  before, against the 20-minute aim. Synthesis and global placement, which run one after the other, take about
  21 of them.
- The duplicate check still pairs `flow/5_3_eco_route.tcl` with the antenna step of `flow/5_2_route.tcl`,
  `tests/mutant/snoop_banks.sv` with the wiring of the snoop unit in `rtl/rxe.sv`, the arrival helper of
  `flow/clock_trim.tcl` with that of `flow/4_1_cts.tcl`, the position helpers of `flow/4_1_scan_reorder.tcl`
  with those of `flow/3_3_scan_stitch.tcl`, and the bench's stimulus settings blocks with each other. Folding
  the flow's pairs would rerun the stages of the released build, and the bench's blocks read more plainly as
  they are, so all are left.
- One mutant survives (the snoop buffer gate's reset term). It changes only `sr_data` bytes that carry no meaning
  (no data response in flight), so no test can catch it; `make mutant-proof` proves the mutated unit equal at
  every port that carries meaning (`runs/mutant-1.rst`).
