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
blue, the hatched band a placement blockage). `doc/images/layout_1_1.png` is release 1.1's final layout from run
`route-13`, drawn the same way by `make release-layout-image` (copied from `build/release/close/reports`).

## Status

Release 1.0 is **signed off** (`doc/release.rst`). Run `route-9` (`runs/route-9.rst`), one `make signoff` from a
clean checkout of commit 47e52ce into an empty build folder, gives SIGNOFF PASS with all 28 checks passed, and
every own check and the views check pass. During the run the checkout was moved to b007a6d, which empties
`signoff/pending` and changes no input of the flow.

Release 1.1 is **signed off** as well (`doc/release.rst`). Run `route-13` (`runs/route-13.rst`), one `make signoff
SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record` from a clean checkout of commit 90f9990 into an empty build folder,
gives SIGNOFF PASS (`rxe-1.1`, 28 checks passed), and every own check and the views check pass.

Release 1.1 adds the SNOOP_DATA counter (0x20) and ID 0x52584502, and mends three faults of release 1.0 at its
ports: a bank now takes its next line in the cycle its merge ends, the pinned buffer in the cycle the `wb_` stage
takes its line, and a main reset no longer cuts short or repeats a register read in flight (the plan, Release
1.1). It is laid out by a new run of release 1.0's flow from a patched copy of release 1.0's sources, through the
flow's second timing round. Two stages of its own then close it. The closing stage (`release/5_5_cones.tcl`)
copies the `sr_ready` and `wb_ready` enable cones beside their clock gates, and lifts a late clock branch over
its delay pad where it finds one. The last stage (`release/5_6_repair.tcl`) extracts the routed result, swaps
cells to SLVT, sizes up drivers, splits nets near the slew limit and routes what changed. The bench, coverage
and mutants of release 1.1 pass by `signoff` (run `rate-1`, `runs/rate-1.rst`, and again in `route-13`'s sign-off
run).

## Targets and results

Release 1.0's figures are from run `route-9` (commit 47e52ce, sign-off and own checks). Release 1.1's bench figures
are from run `rate-1`, and its layout figures from run `route-13` (commit 90f9990): its sign-off run, own checks
and views check.

| target | specification | release 1.0 (`route-9`) | release 1.1 (`route-13`, SIGNOFF PASS) |
|---|---|---|---|
| setup | 1,176 ps at SS, 5% OCV, 35 ps setup uncertainty | met: +15.2 ps at SS | met: +12.1 ps at SS by sign-off `slack`, every mode and corner (`route-13`) |
| hold | met at every corner | met: +5.0 ps at FF, +11.1 ps at TT, +21.2 ps at SS | met: +2.5 ps at FF, +10.9 ps at TT, +19.1 ps at SS, by sign-off `slack` (`route-13`); the FF figure is a store-queue macro's write-data input |
| port budgets | 530/470 ps link, 410 ps device cache, 5 ns register port | in the SDC and timed by sign-off; port skew 17.6 ps at SS (`clocks`) | the same SDC; sign-off `slack`, `clocks` and `sdc` pass; port skew 18.9 ps at SS (`route-13`) |
| routing | no global-route overflow, no DRC marker | 0 overflow, 0 router markers and 0 antenna violations; sign-off `routing`, `drc` and `lvs` pass | no overflow; 0 router markers and 0 antenna violations after every route; sign-off `routing`, `drc` and `lvs` pass (`route-13`) |
| clock insertion, skew | at most 350 ps and 80 ps from the corner pin | 341.7 and 43.5 ps at SS, 251.7 and 40.5 ps at FF (`tests/clock/insertion_skew.tcl`) | 338.6 and 49.6 ps at SS, 244.1 and 38.2 ps at FF (`route-13`, own check) |
| clock slew | 60 ps at TT at clock pins (sign-off) | 56.6 ps at TT; own check 110.3 ps worst against 320 ps at every tree pin | 57.4 ps at TT (sign-off `clocks`); own check 104.4 ps worst at every tree pin (`route-13`) |
| SLVT share | at most 35% of cells | 10.7% of 87,816 logic cells (`tests/vt/slvt_share.py`) | 9.3% of 88,617 logic cells (`route-13`) |
| outline | 1.25:1, 50% starting utilization | 234.9 x 187.9 um core, 49.8% (`route-3`, outline frozen) | the same core, 49.7% at the floorplan; outline and all 1,367 pin shapes equal release 1.0's (`make pins-check`, `route-13`) |
| layers | M1 to M7, nothing above | no shape on M8, M9 or their vias (`tests/gds/no_upper_metal.py`) | no shape above M7 (`route-13`) |
| hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode | 15 views; 44 port paths within 0.38 ps of flat timing at SS and FF (`make views-check`) | 15 views; 44 port paths within 0.51 ps of flat timing at SS and FF (`make release-views-check`, `route-13`) |
| static IR drop | 3% per rail, one feed point a rail per 40 x 40 um on M7 | 2.41% VDD, 2.45% VSS at 116.8 mW (macros 89.3 mW) | 2.39% VDD, 2.43% VSS at 116.5 mW (`route-13`) |
| scan | eight chains by domain, shift through every chain | every chain shifts (`tests/scan/scan_shift.py`) | eight chains stitched, 18,827 scan flops; every chain shifts (`route-13`) |
| reset | no control output unknown after reset | RTL and final netlist pass (`tests/xprop/`) | RTL and final netlist pass (`route-13`) |
| response without data | within 5 cycles of the snoop | assertion in every bench run, passing | assertion in every bench run, passing (`rate-1`) |
| throughput | 500 store lines, 1,000 snoops, 1,000 requests per 1,000 cycles | 500, 1,000, 1,000 (bench `test=workload`) | 500, 1,000, 1,000 (`test=workload`); 500 with answers at 11 and grants at 168 cycles (`test=store_rate`), 250 into one bank and 500 over two (`merge_rate`), 500 owned lines (`pinned_rate`), all from `rate-1` |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.7%; 30 of 30 and 19 of 20 | 99.8% and 99.7%; 30 of 30 and 18 of 20 (`rate-1`) |
| size | about 50,000 placed cells (estimate), 14 macros | 79,561 cells after synthesis, 87,816 logic cells routed, 14 macros | 79,204 cells after synthesis, 88,617 logic cells routed, 14 macros (`route-13`) |

The size is 60 to 100% above the requirements' estimate. `doc/plan.rst` (Size) says where the cells go and why
`POT_ENTRIES` is 24, the smallest size the architects accept.

## Using the repository

You need the tools installed on the build machine: the `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and, for the protocol models, Debian's `rumur`. The
ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`; nothing of it is kept here.

| command | what it does |
|---|---|
| `make ci` | the test command, its parts side by side: lock, design and bench of release 1.0 and lock, design, bench, coverage and mutants of release 1.1 by `signoff`, release 1.1's flow through global placement and scan stitching with its landing checks, `signoff --early` on the placed database, the floorplan, scan and pin checks, and the own checks on their bad inputs |
| `make signoff` | release 1.1 from the committed files: the patched copy of the sources, the flow to GDS, the pin check, then the `signoff` run, the own checks and the views check side by side; each stage reruns only when its sources change, and the target fails if any part fails |
| `make signoff-1.0` | the same for release 1.0, from the frozen sources in `rtl/` and `tb/` |
| `make release-src`, `make release-gds` | release 1.1's patched copy in `build/release/src`, and its layout to GDS: release 1.0's flow through its second timing round in `build/release/flow`, then release 1.1's closing stage and release 1.0's final stage in `build/release/close` |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | release 1.0's flow up to a stage (`make eco` runs the three rounds of the routed-design timing ECO) |
| `make release-layout-image`, `make layout-image` | the picture of release 1.1's or release 1.0's final layout (`doc/images/layout.png` is release 1.0's) |
| `make release-views`, `make release-views-check`, `make views`, `make views-check` | the hand-off views of release 1.1 or 1.0, and their check |
| `make pins-check` | release 1.1's outline and pin shapes against release 1.0's table `tests/cases/pins/release_1_0.txt` (written by `make pins-table` from release 1.0's grid stage) |
| `make mutant-proof` | the equivalence proof of release 1.0's surviving mutant of the snoop buffer gate (outside CI, about 30 minutes on 4 jobs) |
| `make mutant-proof-sync`, `make mutant-proof-sync-bad` | the equivalence proof of release 1.1's surviving request synchronizer mutant, and the same proof on a bad input that must fail (outside CI, about two minutes) |
| `make release-own-checks`, `make own-checks` | the project's own checks on release 1.1's or release 1.0's final layout |
| `make model` | the two Murphi protocol models (outside CI, about two minutes) |

The build writes to `build/`. Both releases are laid out at 11 flow threads, which is the default of
`FLOW_THREADS` (the routed result depends on the count, so keep it). On 11 threads release 1.0's run `route-9` took
2 hours 17 minutes from synthesis to the end of detailed routing (global placement 17 minutes, the repair on the
global route 31, detailed routing 69), then 42, 45 and 50 minutes for the three timing ECO rounds with their
incremental routes, 8 for the final stage and 40 for sign-off on 8 jobs, about 5 hours 4 minutes in all. Release
1.1's run `route-13` took 7 hours 6 minutes (`make`'s wall clock) from synthesis to the end of sign-off on 12 jobs (global placement 32
minutes, detailed routing 79, the two timing rounds 53 and 46, the closing and last stages 42 and 49). `make signoff
SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record` also writes the run's figures to `runs/signoff.csv`.

The SNOOP_DATA ECO on release 1.0's final layout (`doc/plan.rst`, The SNOOP_DATA ECO) stays in `eco/` with its
configuration `signoff/rxe_eco.toml`. Release 1.1's copy takes its RTL and bench patches, and its closing stage
takes the ECO's procedures (`eco/procs.tcl`), its incremental route (`eco/reroute.tcl`) and its final stage
(`eco/4_final.tcl`). The ECO's other scripts are outside the build and CI. They run at commit 2320381, where `make
signoff` builds release 1.0 and then the ECO.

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

The RTL was frozen at commit 8fa25dd, the RTL of run `route-1`. From there an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message. Release 1.0's RTL, bench and flow scripts
stay as they are, so that `make signoff-1.0` rebuilds release 1.0. Release 1.1's changes are patches that `make
release-src` applies to a copy: `eco/rtl.patch` and `eco/tb.patch` add the SNOOP_DATA counter, and
`release/rtl.patch` and `release/tb.patch` the three repairs of `doc/plan.rst` (Release 1.1) and their tests.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and sizes
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/design_review.rst`: the review findings and what covers each
- `doc/release.rst`: the release notes of releases 1.1 and 1.0
- `doc/integration.rst`: what the chip integrator needs: pins, clock, power, views and their rebuild
- `doc/protocol_model.rst`: the protocol models and their results
- `runs/`: the run table and the records of the runs that decided something

## Not done yet

- Release 1.1 meets hold by only 2.5 ps at FF, at a store-queue macro's write-data input
  (`u_store_in.data_macro[0].u_data.u_macro/wdata_in[13]`). No stage after the closing stage repairs hold.
- The layout of a clean checkout parts from `route-11`'s at the global route, on machines of another image
  (`runs/route-12.rst`); what in the machine moves the global router was not looked into.
- The last stage's own timing after its threshold swaps read -27.6 ps where the final stage's extraction of the
  same wires read -5.2 ps (`route-12`, first form); the cause was not found. The stage's sizing starts from the
  stage's own timing.
- The flow's third timing round stops with RSZ-0074 on release 1.1's layout, so release 1.1 skips it. Its closing
  stage copies only cones from input ports into clock-gate enables, and lifts only a clock branch two levels below
  a delay pad; its last stage swaps thresholds, sizes up drivers and splits nets near the slew limit, but neither
  buffers a path nor moves a cell for setup.
- The bench's check that the read data stay steady while `reg_clk` captures them sees signals inside the design,
  so it runs only in a build by hand with `RXE_INTERNAL_CHECKS` defined. Sign-off's RTL and netlist runs keep the
  port checks of `read_across_reset`.
- The bench cannot see whether an event in the cycle of a counter's clearing write is counted, since that `clk`
  cycle is not visible at the ports. This holds for SNOOP_DATA as for every counter. The counters are predicted in
  the bench itself (`tb/rxe_tb.sv`), and the reference model (`tb/rxe_ref_pkg.sv`) holds the store model only.
- Release 1.0 meets setup with 15.2 ps to spare, but its timing ECO's repair reads about +15 ps in every round
  while the first round's routed layout came out at -44.3 ps, since nets that the repair builds are timed without wire until the
  next extraction. Three rounds are what close it, and each takes 42 to 50 minutes whatever the count of nets.
- Holding the tag array and snoop unit to the plan's middle column with their compare logic was not tried (a
  region of their registers alone was rejected, `runs/place-6.rst`). The snoop match stage meets timing.
- CI took 46 minutes (2,787 s) at its last landing, against the 20-minute aim. Synthesis and global placement,
  which run one after the other, take most of it, and release 1.1's mutants run beside them.
- Some code repeats, and is left so. In release 1.0's frozen flow, `flow/5_3_eco_route.tcl` repeats the antenna
  step of `flow/5_2_route.tcl`, the arrival helper of `flow/clock_trim.tcl` repeats that of `flow/4_1_cts.tcl`,
  and the position helpers of `flow/4_1_scan_reorder.tcl` repeat those of `flow/3_3_scan_stitch.tcl`; folding them
  would change files that rebuild release 1.0. `signoff/rxe_1_1.toml` repeats `signoff/rxe.toml` but for its
  design, folder and read-data crossing, as `signoff/rxe_eco.toml` does. The ECO's `eco/3_round.tcl`, `eco/reroute.tcl` and
  `eco/procs.tcl` repeat the extraction, the legalization, the wire clearing and the route loop of
  `flow/5_3_eco.tcl`, whose procedures they read from that file but whose top-level steps they cannot,
  `eco/1_cones.tcl` repeats the netlist reading of `flow/2_1_scan.tcl`, the extraction procedure of
  `eco/procs.tcl`, which both closing stages call, repeats the extraction of `eco/3_round.tcl` and
  `flow/5_3_eco.tcl`, `release/5_6_repair.tcl` repeats the legalization of `flow/5_3_eco.tcl`, which leaves sized cells free where
  `legalize_new_cells` of `eco/procs.tcl` locks every cell it had, `release/5_5_cones.tcl` repeats the loading of
  `eco/3_round.tcl` and `eco/2_patch.tcl` and has
  a clock-input helper of the shape of the clock-output helper of `flow/clock_trim.tcl`, and the GDS rule of `eco/eco.mk` repeats
  that of `flow/flow.mk`. `tests/mutant/snoop_banks.sv` and `tests/mutant/reg_port_slice.sv` repeat the wiring of
  the snoop unit and of the register units in `rtl/rxe.sv`, and the bench's stimulus settings blocks repeat each
  other, which reads more plainly than a shared helper.
- In release 1.0 one mutant survives (the snoop buffer gate's reset term). It changes only `sr_data` bytes that
  carry no meaning (no data response in flight), so no test can catch it; `make mutant-proof` proves the mutated
  unit equal at every port that carries meaning (`runs/mutant-1.rst`). Release 1.1 keeps it, and a second control
  mutant survives (`rate-1`): the request synchronizer's second flop resets to 1 instead of 0. Since that
  synchronizer is now reset by the register-port reset alone, the mutant adds one read of ID in the first `clk`
  cycle after a register-port reset, and its acknowledge ends while the `reg_clk` side is still in reset.
  `make mutant-proof-sync` proves that nothing of it reaches a port in functional operation (`runs/mutant-2.rst`).
