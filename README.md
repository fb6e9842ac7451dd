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

Release 1.0 is **signed off** (`doc/release.rst`). Run `route-9` (`runs/route-9.rst`), one `make signoff` from a
clean checkout of commit 47e52ce into an empty build folder, gives SIGNOFF PASS with all 28 checks passed, and
every own check and the views check pass. During the run the checkout was moved to b007a6d, which empties
`signoff/pending` and changes no input of the flow.

Release 1.1 adds the SNOOP_DATA counter (0x20) and ID 0x52584502, made as an ECO on release 1.0's final layout
(`doc/plan.rst`, Release 1.1). It is **not signed off**: no `make signoff` from a clean checkout has built and
judged it yet. Its release run `eco11-4` (`runs/eco11-4.rst`), from a clean clone of commit 976d3ae, was stopped in
release 1.0's detailed route: every stage took 1.5 times as long as on 2026-12-26, so the whole run would have taken
about 10 hours. Up to that point it rebuilt release 1.0 exactly. Its trial `eco11-2` (`runs/eco11-2.rst`) ran the
ECO through `make eco-gds` on `route-9`'s final database and passed every check of its sign-off configuration but
`record`, which needs the release run's `--record`, and every own check and the views check. Trial `eco11-3`
(`runs/eco11-3.rst`) ran `make signoff-1.1` on a copy of `route-9`'s build with the same result, and showed that the
patch's route changed from run to run with the order of the dead nets, which commit 8c1d6c7 fixes. Trials `eco11-5`
and `eco11-6` (`runs/eco11-5.rst`) ran the ECO of commit 976d3ae twice on a copy of release 1.0's build and wrote
the same patched and routed database, byte for byte, and the same figures in the first timing round. The sign-off
run of `eco11-5` again passed every check but `record` (setup +16.0 ps at SS, hold +5.0 ps at FF), and every own
check and the views check passed.

## Targets and results

Release 1.0's figures are from run `route-9` (commit 47e52ce, sign-off and own checks). Release 1.1's are from
trial `eco11-2` (the ECO of commit debe0cc on `route-9`'s database, sign-off configuration of 1fc027e), which is
not a sign-off of release 1.1.

| target | specification | release 1.0 (`route-9`) | release 1.1 (`eco11-2`, not signed off) |
|---|---|---|---|
| setup | 1,176 ps at SS, 5% OCV, 35 ps setup uncertainty | met: +15.2 ps at SS | met: +15.3 ps at SS |
| hold | met at every corner | met: +5.0 ps at FF, +11.1 ps at TT, +21.2 ps at SS | met: +5.0, +11.1 and +21.2 ps |
| port budgets | 530/470 ps link, 410 ps device cache, 5 ns register port | in the SDC and timed by sign-off; port skew 17.6 ps at SS (`clocks`) | the same SDC; port skew 17.7 ps |
| routing | no global-route overflow, no DRC marker | 0 overflow, 0 router markers and 0 antenna violations; sign-off `routing`, `drc` and `lvs` pass | 0 router markers and 0 antenna violations after each route; `routing`, `drc` and `lvs` pass |
| clock insertion, skew | at most 350 ps and 80 ps from the corner pin | 341.7 and 43.5 ps at SS, 251.7 and 40.5 ps at FF (`tests/clock/insertion_skew.tcl`) | 344.8 and 47.0 ps at SS, 251.4 and 40.5 ps at FF |
| clock slew | 60 ps at TT at clock pins (sign-off) | 56.6 ps at TT; own check 110.3 ps worst against 320 ps at every tree pin | 56.6 ps; own check 109.3 ps |
| SLVT share | at most 35% of cells | 10.7% of 87,816 logic cells (`tests/vt/slvt_share.py`) | 10.8% of 88,076 |
| outline | 1.25:1, 50% starting utilization | 234.9 x 187.9 um core, 49.8% (`route-3`, outline frozen) | the same, held by sign-off's `frozen` check |
| layers | M1 to M7, nothing above | no shape on M8, M9 or their vias (`tests/gds/no_upper_metal.py`) | the same |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode | 15 views; 44 port paths within 0.38 ps of flat timing at SS and FF (`make views-check`) | 15 views (`make eco-views`); 44 port paths within 0.38 ps |
| static IR drop | 3% per rail, one feed point a rail per 40 x 40 um on M7 | 2.41% VDD, 2.45% VSS at 116.8 mW (macros 89.3 mW) | 2.41% and 2.45% at 116.7 mW |
| scan | eight chains by domain, shift through every chain | every chain shifts (`tests/scan/scan_shift.py`) | every chain shifts, the 33 new flops in `clk` chains |
| reset | no control output unknown after reset | RTL and final netlist pass (`tests/xprop/`) | patched RTL and final netlist pass |
| response without data | within 5 cycles of the snoop | assertion in every bench run, passing | the same, on the patched bench |
| throughput | 500 store lines, 1,000 snoops, 1,000 requests per 1,000 cycles | 500, 1,000, 1,000 (bench `test=workload`) | 500, 1,000, 1,000 |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.7%; 30 of 30 and 19 of 20 | 99.8% and 99.7%; 30 of 30 and 19 of 20 |
| ECO changes | the plan's patch: 437 cells and the rounds' repairs, the 189 old mux gates, no start cell moved | not applicable | 449 added, 189 removed, 1 resized, 0 moved, 1,063 nets rerouted (sign-off `frozen`, `goals`) |
| size | about 50,000 placed cells (estimate), 14 macros | 79,561 cells after synthesis, 87,816 logic cells routed, 14 macros | 79,228 after the patched synthesis, 88,076 routed |

The size is 60 to 100% above the requirements' estimate. `doc/plan.rst` (Size) says where the cells go and why
`POT_ENTRIES` is 24, the smallest size the architects accept.

## Using the repository

You need the tools installed on the build machine: the `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and, for the protocol models, Debian's `rumur`. The
ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`; nothing of it is kept here.

| command | what it does |
|---|---|
| `make ci` | the test command, its parts side by side: lock, design and bench of release 1.0 and lock, design, bench, coverage and mutants of release 1.1 by `signoff`, the flow through global placement and scan stitching with its landing checks, `signoff --early` on the placed database, the floorplan and scan check, and the own checks on their bad inputs |
| `make signoff` | both releases from the committed files: release 1.0's flow to GDS with its routed ECO, then release 1.1's ECO on release 1.0's final database beside release 1.0's `signoff` run, own checks and views, and last release 1.1's `signoff` run, own checks and views; each stage reruns only when its sources change, and the target fails if any part fails |
| `make signoff-1.0`, `make signoff-1.1` | one release's part of `make signoff`, on a built flow |
| `make place`, `make cts`, `make route`, `make gds` | release 1.0's flow up to a stage |
| `make eco` | release 1.0's flow through the three rounds of its routed-design ECO |
| `make eco-src`, `make eco-gds` | release 1.1: the patched copy of the RTL and bench in `build/eco/src`, and the ECO from release 1.0's final database to GDS in `build/eco/flow` |
| `make layout-image`, `make eco-layout-image` | the picture of a release's final layout (`doc/images/layout.png` is a copy of release 1.0's) |
| `make views`, `make eco-views`, `make views-check`, `make eco-views-check` | the hand-off views of release 1.0 or 1.1, and their check (part of `make signoff`) |
| `make mutant-proof` | the equivalence proof of the one surviving mutant (outside CI, about 30 minutes on 4 jobs) |
| `make own-checks`, `make eco-own-checks` | the project's own checks on a release's final layout |
| `make model` | the two Murphi protocol models (outside CI, about two minutes) |

The build writes to `build/`. Release 1.0 was built at 11 flow threads, which is the default of `FLOW_THREADS`
(the routed result depends on the count, so keep it). The ECO's stages run at `ECO_THREADS`, 8 by default, for
the same reason. On 11 threads `route-9` took 2 hours 17 minutes from synthesis to the end of detailed routing
(global placement 17 minutes, the repair on the global route 31, detailed routing 69), then 42, 45 and 50 minutes
for the three ECO rounds with their incremental routes, 8 for the final stage and 40 for sign-off on 8 jobs, about
5 hours 4 minutes in all. `make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record` also writes both runs' figures to
`runs/signoff.csv`.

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
report, a review finding or a failing test, named in its commit message. Release 1.0's RTL, bench and flow
scripts stay as they are, so that `make` rebuilds release 1.0, and release 1.1's changes are the patches
`eco/rtl.patch` and `eco/tb.patch`, which `make eco-src` applies to a copy.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and sizes
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/design_review.rst`: the review findings and what covers each
- `doc/release.rst`: the release note of release 1.0 (release 1.1's comes with its release run)
- `doc/integration.rst`: what the chip integrator needs: pins, clock, power, views and their rebuild
- `doc/protocol_model.rst`: the protocol models and their results
- `runs/`: the run table and the records of the runs that decided something

## Not done yet

- Release 1.1 is not signed off. Its release run is one `make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`
  from a clean checkout into an empty build folder. At the pace of 2026-12-26, when a `make signoff` of the release
  1.0 tag `rxe-1.0` took 4.7 hours to release 1.0's GDS, that run takes about 7.4 hours: the ECO takes about 1.9
  (`eco11-3`) while release 1.0's sign-off runs beside it, and release 1.1's sign-off about 0.8. At the pace of
  `eco11-4` it takes about 10 hours. The ECO's router and its loaded design take about 25 GB together, so no
  second route may run beside it on 47 GB (`eco11-5`). `make signoff` runs release 1.0's sign-off, own checks
  and views beside the ECO, and those of release 1.1 held 17 to 30 GB in `eco11-5`, so that arrangement risks
  the same out-of-memory kill. It has not run yet.
- The bench cannot see whether an event in the cycle of a counter's clearing write is counted, since that `clk`
  cycle is not visible at the ports. This holds for SNOOP_DATA as for every counter. The counters are predicted in
  the bench itself (`tb/rxe_tb.sv`), and the reference model (`tb/rxe_ref_pkg.sv`) holds the store model only.
- The ECO's copied cones carry their own copy of the reset gate and address decode. The copied reset gate's
  branch costs the reset tree's path to a writeback clock gate about 50 ps until the first round's setup repair
  takes it back, and the new counter flops are now the latest clock sinks, 5.2 ps under the insertion limit.
- Release 1.0 meets setup with 15.2 ps to spare, but its timing ECO's repair reads about +15 ps in every round
  while the first round's routed layout came out at -44.3 ps, since nets that the repair builds are timed without wire until the
  next extraction. Three rounds are what close it, and each takes 42 to 50 minutes whatever the count of nets.
- Holding the tag array and snoop unit to the plan's middle column with their compare logic was not tried (a
  region of their registers alone was rejected, `runs/place-6.rst`). The snoop match stage meets timing.
- CI took 31 minutes (1,842 s) on a clean clone of commit 119ee3a beside the ECO trial, against the 20-minute aim.
  Synthesis and global placement, which run one after the other, take about 21 of them, and release 1.1's
  mutants about 10 beside them.
- Some code repeats, and is left so. In release 1.0's frozen flow, `flow/5_3_eco_route.tcl` repeats the antenna
  step of `flow/5_2_route.tcl`, the arrival helper of `flow/clock_trim.tcl` repeats that of `flow/4_1_cts.tcl`,
  and the position helpers of `flow/4_1_scan_reorder.tcl` repeat those of `flow/3_3_scan_stitch.tcl`; folding them
  would change files that rebuild release 1.0. Release 1.1's `eco/3_round.tcl`, `eco/reroute.tcl` and
  `eco/procs.tcl` repeat the extraction, the legalization, the wire clearing and the route loop of
  `flow/5_3_eco.tcl`, whose procedures they read from that file but whose top-level steps they cannot,
  `eco/1_cones.tcl` repeats the netlist reading of `flow/2_1_scan.tcl`, and the GDS rule of `eco/eco.mk` repeats
  that of `flow/flow.mk`. `tests/mutant/snoop_banks.sv` repeats the wiring of the snoop unit in `rtl/rxe.sv`, and
  the bench's stimulus settings blocks repeat each other, which reads more plainly than a shared helper.
- One mutant survives (the snoop buffer gate's reset term). It changes only `sr_data` bytes that carry no meaning
  (no data response in flight), so no test can catch it; `make mutant-proof` proves the mutated unit equal at
  every port that carries meaning (`runs/mutant-1.rst`).
