# Salmonberry-RXE

Salmonberry-RXE is the ownership-prefetching store receive engine of one coherent link port. It takes reordered 64-byte
stores from the link layer, asks the device cache whether it owns each line, requests ownership from the home for the
lines it does not own, merges the stores while ownership is pending, and writes each owned line into the device cache.
Snoops from the home are answered from the engine's own tags. The block is one flat level, `rxe`, with 14 SRAM macros,
built on ASAP7 with the metal stack cut at M7 and timed at 850 MHz at the slow corner.

![Routed rxe](doc/images/layout.png)

The picture shows the final layout of run `route-7` (`make layout-image` draws it from the final DEF): the
store-queue macros in the west band, the bank quad in the north-east with each mask macro beside its data macro,
and the standard cells between them (flops and clock gates dark blue, buffers green, other cells and fill light
blue, the hatched band a placement blockage).

## Status

The design is **not signed off**. No run has reached SIGNOFF PASS.

Run `route-7` (commit b7fee10, `runs/route-7.rst`) ran the routed ECO in two rounds, kept the new wires at the
wide-wire spacing beside the clock tree's wide-rule nets, and split one clock gate whose registers saw a slow edge
(`runs/eco-2.rst`). Sign-off of its final layout gives SIGNOFF FAIL with 23 checks passed: `routing` and `clocks`
now pass and failed only on their old pending rows, hold is met at every corner, and clock insertion (343.1 ps)
and skew (42.4 ps) pass the own check. Still open: setup at -27.0 ps on 12 endpoints (a port input into cloned
clock-gate enables, the design review's T4), 31 slew misses at SS, and 3 V1.S.2 markers of `drc`. Each is a row
in `signoff/pending` with its cause.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup | 1,176 ps at SS, 5% OCV, 35 ps setup uncertainty | -27.0 ps at SS on 12 endpoints, `sr_ready` into cloned clock-gate enables (flow -35.3 ps with the SDC read before the parasitics, -28.5 ps with it read after) | `route-7`, sign-off |
| hold | met at every corner | met: +1.0 ps at FF, +8.1 ps at TT, +18.3 ps at SS | `route-7`, sign-off |
| port budgets | 530/470 ps link, 410 ps device cache, 5 ns register port | in the SDC and timed by sign-off; port skew passes (`clocks`, 19.6 ps at SS) | `route-7`, sign-off |
| routing | no global-route overflow, no DRC marker | 0 overflow, 0 router markers and 0 antenna violations after each ECO round; sign-off: `routing` and lvs pass, `drc` 3 V1.S.2 markers | `route-7` |
| clock insertion, skew | at most 350 ps and 80 ps from the corner pin | 343.1 ps and 42.4 ps at SS, 249.9 ps and 39.3 ps at FF (`tests/clock/insertion_skew.tcl`) | `route-7`, routed |
| clock slew | 60 ps at TT at clock pins (sign-off) | sign-off 52.7 ps at TT; own check 107.3 ps worst against 320 ps at every tree pin | `route-7` |
| SLVT share | at most 35% of cells | 10.3% of 91,485 logic cells (`tests/vt/slvt_share.py`) | `route-7` |
| outline | 1.25:1, 50% starting utilization | 234.9 x 187.9 um core, 49.8% | `route-3` (outline frozen) |
| layers | M1 to M7, nothing above | no shape on M8, M9 or their vias (`tests/gds/no_upper_metal.py`) | `route-7` |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode | 15 views; pins and 44 port paths agree with flat timing within 0.38 ps at SS and FF (`make views-check`) | `route-7` |
| static IR drop | 3% per rail, one feed point a rail per 40 x 40 um on M7 | 2.41% VDD, 2.45% VSS at `u_store_in.u_copy.u_macro`, at 116.9 mW (macros 89.2 mW) | `route-7`, sign-off |
| scan | eight chains by domain, shift through every chain | every chain shifts (`tests/scan/scan_shift.py`) | `route-7` |
| reset | no control output unknown after reset | RTL and final netlist pass (`tests/xprop/`) | `route-7` |
| response without data | within 5 cycles of the snoop | assertion in every bench run, passing | bench |
| throughput | 500 store lines, 1,000 snoops, 1,000 requests per 1,000 cycles | 500, 1,000, 1,000 | bench `test=workload` |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.7%; 30 of 30 and 19 of 20 | `route-7`, sign-off |
| size | about 50,000 placed cells (estimate), 14 macros | 79,561 cells after synthesis, 91,485 logic cells routed, 14 macros | `route-7` |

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

The build writes to `build/`. On 8 threads `route-5` took about 3.6 hours from synthesis to the end of detailed
routing (global placement 32 minutes, the repair on the global route 36, detailed routing 1 hour 54 minutes).
On 12 threads the two ECO rounds of `route-7` took 47 and 35 minutes with their incremental routes and the final
stage 5; its sign-off on 4 jobs took 66 minutes, most of it in `drc`. `make signoff` runs `signoff`, the own
checks and the views side by side.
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
- `doc/protocol_model.rst`: the protocol models and their results
- `runs/`: the run table and the records of the runs that decided something

## Not done yet

- No run reached SIGNOFF PASS. `route-7` misses setup (-27.0 ps at SS on 12 endpoints), slew (31 pins at SS)
  and drc (3 V1.S.2 markers in the windows that the deck ran); each is in `signoff/pending` with its cause.
- Setup: the misses are the design review's T4, `sr_ready` into the enables of cloned clock gates that clock 80
  ps before the port budget's reference register. The ECO's repair timed the port budgets from a register that
  the SDC had picked before any parasitics; the stages after the tree now read the SDC again on their parasitics
  (commit bb8dec6), which no whole run has used yet. A third ECO round by hand on `route-7`'s layout with it
  reached -10.1 ps on 2 endpoints at sign-off (`runs/route-7.rst`); the flow runs two rounds. Duplicating the enable logic for each group of clones was not tried.
- Slew: the ECO's repair_design leaves long routed nets over the limit (34 of them in round 2 by its own
  figures); not traced. With placement as the parasitics source for the nets that the repair changes, a round
  came out worse (setup -95.9 ps against -33.7 ps), and global routing as the source stopped the repair
  (`runs/eco-2.rst`).
- drc: the router does not know V1.S.2, and the 3 markers were not traced.
- A whole `make signoff` of the final commit from a clean checkout has not run; `route-7` continued `route-5`'s
  build from the ECO stage, whose stages up to detailed routing had the same sources. The stages after the tree
  changed since (the SDC read again), so the next run starts at the tree's repair.
- T5 (chains stitched before the tree) is open, and holding the tag array and snoop unit to the plan's middle
  column with their compare logic was not tried (a region of their registers alone was rejected,
  `runs/place-6.rst`).
- CI took 29 minutes on a clean clone of c6f81b5 (34 to 42 on earlier commits) against the 20-minute aim;
  global placement alone takes about 18.
- The duplicate check still pairs `flow/5_3_eco_route.tcl` with the antenna step of `flow/5_2_route.tcl`,
  `tests/mutant/snoop_banks.sv` with the wiring of the snoop unit in `rtl/rxe.sv`, and the arrival helper of
  `flow/clock_trim.tcl` with that of `flow/4_1_cts.tcl`; folding the last would rerun the tree stage, so all three
  are left as they are.
- One mutant survives (the snoop buffer gate's reset term). It changes only `sr_data` bytes that carry no meaning
  (no data response in flight), so no test can catch it; `make mutant-proof` proves the mutated unit equal at
  every port that carries meaning (`runs/mutant-1.rst`).
