# Salmonberry-RXE

Salmonberry-RXE is the ownership-prefetching store receive engine of one coherent link port. It takes reordered 64-byte
stores from the link layer, asks the device cache whether it owns each line, requests ownership from the home for the
lines it does not own, merges the stores while ownership is pending, and writes each owned line into the device cache.
Snoops from the home are answered from the engine's own tags. The block is one flat level, `rxe`, with 14 SRAM macros,
built on ASAP7 with the metal stack cut at M7 and timed at 850 MHz at the slow corner.

![Routed rxe](doc/images/layout.png)

The picture shows the routed block of run `route-4` (without the ECO): the store-queue macros in the west band, the
bank quad in the north-east with each mask macro beside its data macro, and the standard cells between them.

## Status

The design is **not signed off**. No run has reached SIGNOFF PASS.

Run `route-6` (commit 36444f8, `runs/route-6.rst`) is the first of the current flow to finish its routed ECO: the
ECO trimmed the clock tree's delay pads on the extracted wires (`runs/cts-4.rst`), repaired, and routed
incrementally with no marker, now that the nets that the router had split over their own pins are rerouted too
(`runs/eco-1.rst`). On its final layout the hand-off views pass their check, the clock skew, clock slew and the
other own checks pass, and the clock insertion is 357.2 ps at SS against 350. Setup and hold are not met: the
ECO's repair ran on the parasitics of the nets before it, so the reroute left -40.5 ps setup and -7.6 ps hold on
the extracted layout. Sign-off of that layout gives SIGNOFF FAIL: besides slack and electrical, `routing` finds 67
spacing misses beside the wide-rule clock nets that the ECO rerouted, `drc` two V1 markers, and `clocks` 11
register pins at 66.0 ps of clock slew at TT against 60. Each is listed with its cause in `signoff/pending` and
`runs/route-6.rst`. The ECO run once more on that layout, in a scratch folder, met the insertion limit (346.0 ps)
and hold, with setup at -36.5 ps and 44 slew misses; that round is not part of the flow yet (same record).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup | 1,176 ps at SS, 5% OCV, 35 ps setup uncertainty | -57.1 ps at SS on 11 endpoints (flow -40.5 ps; the ECO's repair read +2.4 ps before its reroute) | `route-6`, sign-off |
| hold | met at every corner | -6.2 ps at FF on 16 endpoints (+5.0 ps at SS, TT and FF after the ECO's repair, before its reroute) | `route-6`, sign-off |
| port budgets | 530/470 ps link, 410 ps device cache, 5 ns register port | in the SDC and timed by sign-off; port skew passes (`clocks`) | `route-6`, sign-off |
| routing | no global-route overflow, no DRC marker | 0 overflow, 0 router markers and 0 antenna violations after the ECO's incremental route; sign-off: lvs passes, `routing` 67 spacing misses beside the wide-rule clock nets, `drc` 2 V1.S.2 markers | `route-6` |
| clock insertion, skew | at most 350 ps and 80 ps from the corner pin | 357.2 ps and 55.9 ps at SS, 259.8 ps and 48.2 ps at FF (`tests/clock/insertion_skew.tcl`) | `route-6`, routed |
| clock slew | 60 ps at TT at clock pins (sign-off) | sign-off 66.0 ps on 11 register pins at TT; own check 107.4 ps worst against 320 ps at every tree pin | `route-6` |
| SLVT share | at most 35% of cells | 10.4% of 91,185 logic cells (`tests/vt/slvt_share.py`) | `route-6` |
| outline | 1.25:1, 50% starting utilization | 234.9 x 187.9 um core, 49.8% | `route-3` (outline frozen) |
| layers | M1 to M7, nothing above | no shape on M8, M9 or their vias (`tests/gds/no_upper_metal.py`) | `route-6` |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode | 15 views; pins and 44 port paths agree with flat timing within 0.38 ps at SS and FF (`make views-check`) | `route-6` |
| static IR drop | 3% per rail, one feed point a rail per 40 x 40 um on M7 | sign-off `ir` passes at 116.9 mW; 2.41% VDD, 2.45% VSS at 117 mW on `route-4` | `route-6`, `route-4`, sign-off |
| scan | eight chains by domain, shift through every chain | every chain shifts (`tests/scan/scan_shift.py`) | `route-6` |
| reset | no control output unknown after reset | RTL and final netlist pass (`tests/xprop/`) | `route-6` |
| response without data | within 5 cycles of the snoop | assertion in every bench run, passing | bench |
| throughput | 500 store lines, 1,000 snoops, 1,000 requests per 1,000 cycles | 500, 1,000, 1,000 | bench `test=workload` |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.7%; 30 of 30 and 19 of 20 | CI |
| size | about 50,000 placed cells (estimate), 14 macros | 79,561 cells after synthesis, 91,185 logic cells routed, 14 macros | `route-6` |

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
| `make eco` | the flow through the routed-design ECO stage (part of `make signoff`) |
| `make views`, `make views-check` | the hand-off views from the final layout, and their check (part of `make signoff`) |
| `make mutant-proof` | the equivalence proof of the one surviving mutant (outside CI, about 30 minutes on 4 jobs) |
| `make own-checks` | the project's own checks on the final layout |
| `make model` | the two Murphi protocol models (outside CI, about two minutes) |

The build writes to `build/`. On 8 threads `route-5` took about 3.6 hours from synthesis to the end of detailed
routing (global placement 32 minutes, the repair on the global route 36, detailed routing 1 hour 54 minutes).
On 12 threads the ECO of `route-6` took 53 minutes with its incremental route and the final stage 8; its
sign-off on 4 jobs took 81 minutes, most of it in `drc`. `make signoff` then runs `signoff`, the own checks and the views side by
side.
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

- No run reached SIGNOFF PASS. `route-6` misses setup (-57.1 ps), hold (-6.2 ps), slew (89 pins at SS), clock
  slew at TT (11 pins), routing spacing beside the wide-rule clock nets (67) and drc (2 V1 markers); each is in
  `signoff/pending` with its cause.
- The ECO repairs once, on the parasitics of the nets before it, so its reroute gives setup, hold and slew back.
  Running it again on its own extracted output was tried in a scratch folder only (`runs/route-6.rst`); the flow
  runs it once.
- The pad trim also changes the wide-rule nets of the upper tree, and their incremental reroute broke spacing.
  Keeping the trim off those nets was not run.
- Clock insertion misses by 7.2 ps at SS after three attempts (`runs/cts-4.rst`). The design review's findings
  T4 (clone enables) and T5 (chains stitched before the tree) are open.
- A whole `make signoff` of the final commit from a clean checkout has not run; `route-6` continued
  `route-5`'s build from the ECO stage, whose stages up to detailed routing had the same sources.
- Holding the tag array and snoop unit to the plan's middle column: a region of their registers alone was
  rejected (`runs/place-6.rst`); a region that also holds their compare logic was not tried.
- CI took 42 minutes on a clean clone of 36444f8 against the 20-minute aim; global placement alone takes about 29.
- The duplicate check still pairs `flow/5_3_eco_route.tcl` with the antenna step of `flow/5_2_route.tcl`,
  `tests/mutant/snoop_banks.sv` with the wiring of the snoop unit in `rtl/rxe.sv`, and the arrival helper of
  `flow/clock_trim.tcl` with that of `flow/4_1_cts.tcl`; folding the last would rerun the tree stage, so all three
  are left as they are.
- One mutant survives (the snoop buffer gate's reset term). It changes only `sr_data` bytes that carry no meaning
  (no data response in flight), so no test can catch it; `make mutant-proof` proves the mutated unit equal at
  every port that carries meaning (`runs/mutant-1.rst`).
