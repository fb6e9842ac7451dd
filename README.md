# Salmonberry-RXE

Salmonberry-RXE is the ownership-prefetching store receive engine of one coherent link port. It takes reordered 64-byte
stores from the link layer, asks the device cache whether it owns each line, requests ownership from the home for the
lines it does not own, merges the stores while ownership is pending, and writes each owned line into the device cache.
Snoops from the home are answered from the engine's own tags. The block is one flat level, `rxe`, with 14 SRAM macros,
built on ASAP7 with the metal stack cut at M7 and timed at 850 MHz at the slow corner.

![Placed rxe](doc/images/placement.png)

The picture shows the placed block of run `place-3` (store-queue macros in the west band, the bank quad in the
north-east with each mask macro beside its data macro, the blocked east-west channel between the bank rows).

## Status

The design is **not signed off**. It has been taken through detailed placement (the trial netlist). Clock tree,
routing, GDS and the full sign-off run have not been done yet; the open items are listed in `signoff/pending` and
under "Not done yet" below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1,176 ps at SS, 5% OCV, 35 ps setup uncertainty | placed WNS -0.8 ps, TNS -0.8 ps (estimated wires, ideal clock) | `place-3` |
| clock, global-route wires | same | WNS -217.6 ps, TNS -226.9 ns (lookahead line-address paths; routability-driven placement) | `place-4` |
| routing congestion | no overflow before detailed routing | 525 overflows after 5 rounds of global route, mostly M4 and M6 | `place-4` |
| hold | met at SS and FF | not measured (no clock tree yet) | |
| port budgets | 530/470 ps link, 410 ps device cache, 5 ns register port | in the SDC; judged only by a full sign-off run | |
| clock insertion, skew | at most 350 ps and 80 ps from the corner pin | not measured (no clock tree yet) | |
| SLVT share | at most 35% of cells | 9.7% of 93,497 placed logic cells (`tests/vt/slvt_share.py`) | `place-3` |
| outline | 1.25:1, 50% starting utilization | 243.0 x 194.4 um core, 50.0% | `place-3` |
| layers | M1 to M7, nothing above | seven-layer technology built by `scripts/make_tech7.py`; GDS not yet written | |
| static IR drop | 3% per rail | 1.49% VDD, 1.42% VSS, flow estimate on the placed design (not the sign-off analysis; estimate) | `place-4` |
| response without data | within 5 cycles of the snoop | assertion in every bench run, passing | bench |
| throughput | 500 store lines, 1,000 snoops, 1,000 requests per 1,000 cycles | 500, 1,000, 1,000 | bench `test=workload` |
| size | about 50,000 placed cells (estimate), 14 macros | 89,867 cells after synthesis at 24 entries per bank, 14 macros | `place-3` |

The size is about 80% above the requirements' estimate. `doc/plan.rst` (Size) says where the cells go and why
`POT_ENTRIES` is 24, the smallest size the architects accept.

## Using the repository

You need the tools installed on the build machine: the `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and, for the protocol models, Debian's `rumur`. The
ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`; nothing of it is kept here.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants by `signoff`, the flow through global placement with its landing checks, `signoff --early` on the placed database, and the floorplan and scan check |
| `make place` | synthesis, scan swap, floorplan, macros, pins, grid, placement, repair and detailed placement |
| `make model` | the two Murphi protocol models (outside CI, about two minutes) |
| `make own-checks` | the project's own checks on the final layout |

The build writes to `build/`.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and sizes
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/design_review.rst`: the review findings and what covers each
- `doc/protocol_model.rst`: the protocol models and their results
- `runs/`: the run table and the records of the runs that decided something

## Not done yet

- Scan chains are not stitched (the scan flops are swapped in, so timing includes them).
- No clock tree, routing, GDS, IR-drop analysis or full sign-off run.
- RTL freeze is not declared.
