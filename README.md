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

The design is **not signed off**. No run has reached SIGNOFF PASS, and no run of the current flow has yet
finished its routed ECO and a whole `signoff` run.

Run `route-4` (commit 9ae38bb) routed without a violation. Its final layout without the ECO was judged by
`signoff` in part: `clocks`, `ir`, `lvs`, `equiv`, `crossings`, `grid`, `placement`, the bench and coverage pass,
while `slack` and `electrical` miss on nets that the repair after global route had let the router detour. On that
layout the clock tree meets its skew limit and clock slew, and its insertion misses by 26.7 ps at SS
(`runs/route-4.rst`).

Run `route-5` took the flow of the final commit (restarted twice as the fixes landed, `runs/route-5.rst`). Port
buffers now stand at their pins (`runs/place-7.rst`), and a second repair round after global route removes the
detours (`runs/repair-1.rst`): detailed routing ended with no violation and no antenna, and on extracted
parasitics setup read -51.3 ps and hold -4.8 ps with 254 slew misses, against -308.5 ps, -18.3 ps and 569 in
`route-4`. The routed ECO's repair then met setup (+2.0 ps) and hold (+5.0 ps) at all three corners with 62 slew
misses left. Its detailed route stopped on a pin without access (DRT-1231), and the full reroute that follows
had not run at landing.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup | 1,176 ps at SS, 5% OCV, 35 ps setup uncertainty | -51.3 ps routed (worst at `u_request.picked_id`), +2.0 ps after the ECO's repair, before its reroute; sign-off of `route-4` without the ECO -308.5 ps | `route-5`, flow on extracted parasitics; `route-4`, sign-off |
| hold | met at every corner | -4.8 ps routed, +5.0 ps after the ECO's repair at SS, TT and FF; sign-off of `route-4` without the ECO -18.3 ps at FF, -10.3 ps at TT | `route-5`, flow; `route-4`, sign-off |
| port budgets | 530/470 ps link, 410 ps device cache, 5 ns register port | in the SDC and timed by sign-off; port skew passes (`clocks`) | `route-4`, sign-off |
| routing | no global-route overflow, no DRC marker | 0 overflow, 0 router violations, 0 antenna violations; sign-off drc last ran on `route-3` (pass), lvs passes on `route-4` | `route-5`, `route-4` |
| clock insertion, skew | at most 350 ps and 80 ps from the corner pin | 376.7 ps and 64.8 ps at SS, 275.6 ps and 55.0 ps at FF (`tests/clock/insertion_skew.tcl`) | `route-4`, routed |
| clock slew | 60 ps at TT at clock pins (sign-off) | sign-off `clocks` passes; own check 108.7 ps worst against 320 ps at every tree pin | `route-4`, routed |
| SLVT share | at most 35% of cells | 10.7% of 90,125 logic cells (`tests/vt/slvt_share.py`) | `route-4` |
| outline | 1.25:1, 50% starting utilization | 234.9 x 187.9 um core, 49.8% | `route-3` (outline frozen) |
| layers | M1 to M7, nothing above | no shape on M8, M9 or their vias (`tests/gds/no_upper_metal.py`) | `route-4` |
| static IR drop | 3% per rail, one feed point a rail per 40 x 40 um on M7 | 2.41% VDD, 2.45% VSS at 117 mW | `route-4`, sign-off `ir` |
| scan | eight chains by domain, shift through every chain | every chain shifts (`tests/scan/scan_shift.py`) | `route-4` |
| reset | no control output unknown after reset | RTL and final netlist pass (`tests/xprop/`) | `route-4` |
| response without data | within 5 cycles of the snoop | assertion in every bench run, passing | bench |
| throughput | 500 store lines, 1,000 snoops, 1,000 requests per 1,000 cycles | 500, 1,000, 1,000 | bench `test=workload` |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.7%; 30 of 30 and 19 of 20 | CI |
| size | about 50,000 placed cells (estimate), 14 macros | 79,561 cells after synthesis, 90,125 logic cells routed, 14 macros | `route-4` |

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
routing (global placement 32 minutes, the repair on the global route 36, detailed routing 1 hour 54 minutes),
and its ECO's repair another 20 minutes. `make signoff` then runs `signoff`, the own checks and the views side by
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

- A whole `make signoff` of the final commit, with its routed ECO, sign-off, own checks and views, has not run to
  its end; `route-5` was still in its ECO at landing. The figures above come from `route-4`'s layout without the
  ECO and from `route-5`'s flow reports, each named in the table.
- Clock insertion misses by 26.7 ps at SS. The latest register sits behind a 30 ps balancing pad, because the
  balance rests on placement estimates (`runs/route-4.rst`). The design review's findings T4 (clone enables)
  and T5 (chains stitched before the tree) are open.
- Slew: the routed ECO's repair leaves 62 slew misses on `route-5` (the worst at bank merge-data inputs and the
  tag array's clock-gate SE pins), so `electrical` is expected to miss.
- The ECO's incremental detailed route stopped with DRT-1231 on SE pins of nets that kept their wires, three times
  in `route-4` and once in `route-5`; the cause inside the router was not found. The stage now routes the whole
  block again on its guides after a first stop, which costs about as long as detailed routing (about two hours),
  so a whole `make signoff` takes about eight hours on 8 threads.
- `make views-check` on `route-4`'s routed layout (without the ECO) fails only on the clock-to-output arcs of
  `sr_valid` and `wb_valid` (4.3 to 7.2 ps against 3 ps), whose output buffers stood far from their pins. The
  flow now places every port buffer at its pin; no routed layout built that way has been checked yet.
- Holding the tag array and snoop unit to the plan's middle column: a region of their registers alone was
  rejected (`runs/place-6.rst`); a region that also holds their compare logic was not tried.
- CI took 46 minutes on a clean clone of e5ee8d7 against the 20-minute aim; global placement alone takes about 32.
- The duplicate check still pairs `flow/5_3_eco_route.tcl` with the antenna step of `flow/5_2_route.tcl`, and
  `tests/mutant/snoop_banks.sv` with the wiring of the snoop unit in `rtl/rxe.sv`; both are left as they are.
- One mutant survives (the snoop buffer gate's reset term). It changes only `sr_data` bytes that carry no meaning
  (no data response in flight), so no test can catch it; `make mutant-proof` proves the mutated unit equal at
  every port that carries meaning (`runs/mutant-1.rst`).
