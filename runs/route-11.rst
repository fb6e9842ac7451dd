route-11: release 1.1's run of the flow on the final repair
===========================================================

This run takes ``make gds FLOW_THREADS=11`` on a copy of the tree with release 1.1's final RTL written in place,
the same files that ``make release-src`` of commit 7b6682f writes into ``build/release/src/rtl``. It started from
an empty build folder at 16:46, after ``route-10`` had been stopped.

.. list-table:: flow stages (11 threads), against ``route-9``
   :header-rows: 1

   * - stage
     - time
     - ``route-9``
     - figures at SS
   * - synthesis
     - 7.7 min
     - 4.5 min
     - 79,204 cells
   * - floorplan, macros, pins, grid
     - 2.8 min
     - 1.7 min
     - core 234.9 x 187.9 um, 49.7%; all 1,367 pin shapes, supply pins included, equal release 1.0's
       (``make pins-check``)
   * - global placement
     - 30.4 min
     - 17.1 min
     - setup +22.9 ps (``route-9``: -12.6 ps)
   * - scan stitching, placement repair, detailed placement
     - 0.5, 2.7, 7.5 min
     - 2.3 and 4.0 min after stitching
     - 18,827 scan flops in 8 chains; setup +26.5 ps, then +29.0 ps, and -52.9 ps on the congestion estimate's
       global route (``route-9``: +57.3 and -41.8 ps)
   * - clock tree, chain order, repair after the tree
     - 3.9, 0.8, 12.1 min
     - 2.8, 0.6, 6.6 min
     - balanced leaves 361.0 to 399.8 ps; hops between leaves 11,071 to 1,473; 2,471 hold cells; setup
       +6.5 ps, hold +3.3 ps (``route-9``: 359.1 to 395.3 ps, 2,357 hold cells, +9.6 and +3.5 ps)
   * - global route and two repair rounds
     - 37.3 min
     - 30.5 min
     - -48.8 ps before repair, -221.3 ps with 477 slew misses after round 1, -26.2 ps (TNS -223.4 ps) with 3
       slew misses after round 2, hold +3.2 ps, no overflow (``route-9``: -107.6 ps, then -6.2 ps, no slew
       miss)
   * - detailed route
     - 93.2 min
     - 68.6 min
     - 60,673 violations after iteration 0, 0 after iteration 8, 0 antenna violations, 1,306,724 um, 1,324,249
       vias (``route-9``: 60,493, 1,219,550 um, 1,268,935 vias)

Synthesis ran beside the sign-off run ``rate-1`` and a CI run on the other cores, global placement beside the
CI run, and the global route beside a second CI run.

After the global route's repair the worst paths are the ones ``route-9`` had there, 20 ps worse: ``sr_ready``
into the enables of the cloned ``u_snoop.u_output_data_gate`` gates, and into two of the tag array's hold flops::

    u_snoop.u_output_data_gate.u_icg_clone_7/ENA (ICGx8DC_ASAP7_75t_SL) 1313.25 1339.44  -26.18 (VIOLATED)
    u_snoop.u_output_data_gate.u_icg_clone_4/ENA (ICGx4DC_ASAP7_75t_SL) 1313.90 1339.99  -26.09 (VIOLATED)
    u_tag_array.hold_bits[74]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1389.23 1406.91  -17.68 (VIOLATED)

The flow's timing ECO rounds ran on the routed layout, the first from 21:07 on the next day after the sitting had
stopped it, since it resumed from the routed database ``5_2_route.odb``. Its first lines equalled the stopped
attempt's.

.. list-table:: timing ECO rounds, flow figures (setup at SS, hold at the worst corner)
   :header-rows: 1

   * - step
     - round 1
     - round 2
     - round 3
   * - routed and extracted: setup, TNS, hold (ps); slew misses
     - -59.3, -1,848.7, -2.9; 248
     - -157.1, -2,393.5, -7.5; 59
     - -55.6, -369.1, +2.2; 0
   * - clock pads taken out; leaves split
     - 625; 5
     - 21; 1
     - 12; 0
   * - nets split for slew; misses left after repair_design
     - 75; 23
     - 15; 15
     - 0; 0
   * - setup repair
     - +9.8 ps
     - -28.6 ps, TNS -103.9 ps
     - stopped with RSZ-0074
   * - cells added in all; nets rerouted
     - -334; 1,026
     - 65; 245
     - none
   * - time
     - 67.7 min
     - 60.8 min
     - 13.6 min to the stop

Round 1 repaired to +9.8 ps, and its routed layout read -157.1 ps. The worst path ran from
``u_snoop.match_address[14]`` through ``net14953``, which drives nine loads from the west edge at x = 19.7 um to
x = 112.5 um. The round had added one load to it, and its new route was 288 um long against 201 um before, with
226.7 ps of wire delay and 679 ps of slew at the farthest buffer. Round 2 split it and the other slow nets, and its
routed layout (round 3's first line) missed setup only at the ten west clock gates of
``u_snoop.u_output_data_gate``, by 25.2 to 55.6 ps. The next endpoint had +7.9 ps::

    u_snoop.u_output_data_gate.u_icg_clone_3/ENA (ICGx8DC_ASAP7_75t_SL) 1316.94 1372.52  -55.58 (VIOLATED)
    u_snoop.u_output_data_gate.u_icg_clone_2/ENA (ICGx8DC_ASAP7_75t_SL) 1321.17 1370.07  -48.90 (VIOLATED)
    ...
    u_snoop.u_output_data_gate.u_icg/ENA (ICGx4DC_ASAP7_75t_SL) 1353.07 1378.29  -25.22 (VIOLATED)
    u_tag_array.hold_bits[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1408.39 1400.44    7.94 (MET)

These enables come from ``sr_ready``, which enters at the west edge at (0, 51.0) um. Its three gates
(``_108297_``, ``_123310_`` and ``_125999_``) stood at x = 133 to 137 um, among the snoop unit's other loads, and the
clock gates at x = 2 to 12 um beside the ``sr_data`` flops, so the path crossed the die twice. On round 1's routed
layout, of the 498 ps from the port to the enable of ``u_icg_clone_3``, seven buffers and the wires took 380 ps and
the three gates 118 ps. Round 2's repair sized gates and swapped
pins and ended at -28.6 ps, since it never moves a gate or copies a cone. Round 3's repair then stopped in a
rebuffer of ``_108297_``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_108297_/Y' and net '_051960_' at grid (136515, 52155): found route to 1 pins, expected 7

The closing stage
-----------------

Release 1.1 now takes a closing stage of its own in place of the third round (``release/5_5_cones.tcl``, Plan,
Release 1.1). It copies the gates of each path from a port's input buffer to a clock gate's enable that misses
10 ps, places the copies at the mean of their clock gates, moves the enables there, repairs hold and routes the
changed nets. Release 1.0's final stage then runs on its result in ``build/release/close``.

For it, this run's build folder was copied into ``build/release/flow`` of the main checkout, with the folder's
path in ``settings.tcl`` written anew and the file's date kept. ``make signoff SIGNOFF_THREADS=6
SIGNOFF_FLAGS=--record`` found every stage through round 2 up to date and ran the closing stage, the final stage,
the GDS, the pin and feed-point checks and then the sign-off run, the own checks and the views check::

    flow: routed, extracted: setup WNS -55.6 ps, TNS -369.1 ps, hold WNS 2.2 ps (2.2 ps with scan_en free), 0 slew and 0 cap misses
    flow: found 1 enable cones from ports over 10 clock gates
    flow: copied _108297_ as cone_copy_1, _123310_ as cone_copy_2, _125999_ as cone_copy_3 from net678 to 10 clock gates at 6.9 86.4 um
    flow: after the cone copies: setup WNS 7.9 ps, TNS 0.0 ps, hold WNS 2.2 ps (2.2 ps with scan_en free), 0 slew and 0 cap misses
    flow: after hold repair: setup WNS 7.9 ps, TNS 0.0 ps, hold WNS 5.1 ps (5.1 ps with scan_en free), 0 slew and 0 cap misses
    flow: the stage added 10 cells
    flow: rerouting 24 nets, 0 of them for a wire split on their own pin

The first form of the stage, shown above, copied only the gates of each enable's worst path and joined the
copies' other inputs to the original nets. Its routed layout took 49.9 minutes, with 0 router markers and 0
antenna violations, and the final stage's extraction read -246.6 ps, TNS -9,182.1 ps and hold +5.1 ps. The copy of
``_125999_`` also reads ``_108510_`` (AOI211x1), which ``sr_ready`` reaches through ``_074779_`` at the east. That gate
now drove a wire to the west edge::

     6   15.83  177.90   52.39 1073.37 ^ _074779_/Y (NOR2x2_ASAP7_75t_SL)
     4   39.05  571.33  142.73 1216.11 v _108510_/Y (AOI211x1_ASAP7_75t_SL)
    10   17.71   80.83  340.18 1556.29 v cone_copy_3/Y (OR3x4_ASAP7_75t_SL)
                 81.12    3.11 1559.40 v u_snoop.u_output_data_gate.u_icg_clone_3/ENA (ICGx8DC_ASAP7_75t_SL)

The stage had timed that net on its extracted wire from before the copy, and so read +7.9 ps. The sign-off run,
own checks and views that ``make signoff`` had started on this layout were stopped. The stage now copies every gate
behind the enables that the port reaches, whether on the worst path or not, and joins the copies' other inputs
through a buffer beside each driver, so that no original net takes the long wire.

The first ``make release-gds`` with the second form was stopped at its route: the cone search had reused the name
of the record of net pins that the incremental route compares against, so it took the wires off all 90,717 nets.
The variable was renamed, and the next ``make release-gds`` started at 01:32.

The second form, from the same start::

    flow: found 10 clock-gate enables that miss 10.0 ps from 1 ports
    flow: copied 5 gates of the cone from sr_ready, with 6 buffers on its other inputs, to 10 clock gates at 6.9 86.4 um
    flow: after hold repair: setup WNS 7.9 ps, TNS 0.0 ps, hold WNS 5.1 ps (5.1 ps with scan_en free), 0 slew and 0 cap misses
    flow: the stage added 18 cells
    flow: rerouting 34 nets, 0 of them for a wire split on their own pin
    flow: detailed route done, 0 markers
    release: 5_5_cones took 2560 s, exit 0
    flow: extracted: setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 5.1 ps
    release: 6_1_final took 416 s, exit 0

The final stage's extraction reads +5.5 ps of setup at SS and +5.1 ps of hold. The ten clock gates' enables no
longer appear among the worst 20 endpoints, and the worst are the tag array's hold flops, which round 2 had left at
+7.9 ps::

    u_tag_array.hold_bits[32]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1410.34 1404.84    5.50 (MET)
    u_tag_array.hold_bits[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1408.48 1400.46    8.02 (MET)

The first ``make release-gds`` after the final stage kept the first form's GDS, since the closing folder's make
treats the final database as old. ``release-gds`` now removes a GDS and views older than the final database, and
the GDS was merged again.

Checks of the second form's layout
----------------------------------

``signoff run signoff/rxe_1_1.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 8
--out build/signoff/route-11-timing`` ran on the final layout beside ``make release-own-checks``. Its verdict lines::

    FAIL  electrical   7 of 13 items passed, 432 s
            fail slew/func/SS: 5 pins over; worst cone_copy_5/A 0.4906 ns (at most 0.32), cone_copy_3/A 0.4905 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst cone_copy_5/A 0.472 ns (at most 0.32), cone_copy_3/A 0.4719 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 436 s
    PASS  slack        36 of 36 items passed, 440 s
    PASS  corners      11 of 11 items passed, 440 s
    PASS  constrained  19 of 19 items passed, 1365 s
    PASS  exceptions   3 of 3 items passed, 1365 s
    PASS  clocks       16 of 16 items passed, 1366 s
    PASS  sdc          21 of 21 items passed, 1368 s
    figures: period_ns=1.176 setup_slack_ns=0.00512 hold_slack_ns=0.005105 timed_endpoints=82689 exceptions=17 excepted_endpoints=1056 max_delays_ns=11.176
    SIGNOFF FAIL rxe-1.1 (not signed off): 7 passed; failed: electrical; not run: lock, design, bench, ...

Setup, hold, recovery, removal and gating slack pass in every mode at every corner, with +5.1 ps of setup and
+5.1 ps of hold, and the clock, SDC, constraint and exception checks pass. The slew misses are the closing
stage's own: the copies' inputs that the stage joins through a BUFx4f beside each driver, about 130 um east of the
copies, see 466 to 491 ps against the 320 ps limit in both modes. The stage times those new wires without
parasitics, so it did not see them. A stronger side buffer, or one placed halfway, is the next fix.

.. list-table:: own checks (``make release-own-checks``)
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew
     - **fail**: 355.5 ps latest at SS against 350 ps (``bank[0].u_bank`` output flops), skew 67.1 ps; FF 257.7 and
       51.9 ps
   * - clock slew, SLVT share, no upper metal
     - pass
   * - four-state reset, RTL and final netlist
     - pass
   * - scan shift
     - pass

The insertion miss was there before the closing stage: the tree after round 2 already put the latest leaf at
355.5 ps (``clock round 1: leaves 291.5 to 355.5 ps at SS``), and the pad trim has nothing left to take out on that
branch. ``route-9`` ended at 341.7 ps.

The third form of the stage
---------------------------

The third form mends both misses in the closing stage (commit 5ae5ba4):

- **Side inputs.** Each side input of the copied cone now runs through a BUFx4f beside its driver and then a
  repeater at least every 60 um along the straight line to the copies. On this layout that is three buffers on each
  of the six side inputs, which run 149.0 to 162.0 um.
- **The late clock branch.** The stage first tried taking ``clkpad_871`` out. A run of the stage up to its hold
  repair, in a scratch folder, took the pad out (23.6 ps of pad) and then read -0.6 ps of setup after the cone
  copies, at ``bank[2].u_bank.u_merge_gate.u_icg_clone_29/ENA``. That enable's path is 34 cells long, and its clock
  gate sits under ``clkbuf_L1_444``, a sibling of the late branch, so taking the pad out cost it the pad's delay.
  The ``make release-gds`` of that form was stopped in its detailed route.
- **The lift.** The stage now lifts only the branch that holds the late leaf. The buffer two levels below the
  nearest pad above a leaf later than 345 ps is joined to the pad's input, and so passes the pad and the buffer
  behind it. It does so only when the tree's latest leaf, less the branch's earliest once both cells' delays are
  gone, stays within 70 ps.

  - Here that is ``clkbuf_L1_441``. On the second form's final layout, its four clock gates had 227.4 to 356.2 ps
    of setup slack at their enables, so arriving earlier costs them nothing that matters.
  - Its registers' paths out of the branch lose hold, and the stage's hold repair mends them.

``make release-gds`` found every stage through round 2 up to date and ran the third form of the stage, the final
stage and the GDS::

    flow: clock leaves 291.5 to 355.5 ps at SS, insertion target 345.0 ps, skew target 70.0 ps
    flow: lifted clkbuf_L1_441 over clkpad_871 and clkbuf_L2_440: leaves 344.4 to 355.5 ps, 50.2 ps of cells passed
    flow: after the clock branch lift: setup WNS -55.6 ps, TNS -369.1 ps, hold WNS -26.6 ps (-26.6 ps with scan_en free), 0 slew and 0 cap misses
    flow: side input carried 149.0 um through 3 buffers
    ...
    flow: copied 5 gates of the cone from sr_ready, with 6 buffers on its other inputs, to 10 clock gates at 6.9 86.4 um
    flow: after hold repair: setup WNS 7.9 ps, TNS 0.0 ps, hold WNS 5.1 ps (5.1 ps with scan_en free), 0 slew and 0 cap misses
    flow: the stage added 36 cells
    flow: rerouting 59 nets, 0 of them for a wire split on their own pin
    flow: detailed route done, 0 markers
    flow: antenna violations after routing: 0
    release: 5_5_cones took 3050 s, exit 0
    flow: extracted: setup WNS 6.0 ps, TNS 0.0 ps, hold WNS 0.1 ps
    release: 6_1_final took 413 s, exit 0

The progress line counts the six buffered side inputs, not their 18 buffers. The 36 cells are the 5 copies, the
18 side buffers and 13 hold cells.

Hold came out at +0.1 ps, not the stage's +5.1 ps, on one scan path. The path runs from
``bank[3].u_bank.merge_data[1][219]`` to ``bank[1].u_bank.out_data[230]/SI``. The capturing flop's clock runs
through ``clkbuf_L3_439``, which now also drives the lifted branch's wire of about 60 um. The stage timed that net
on its extraction from before the lift, so it did not see the later clock, and no repair ran after the route.

Checks of the final layout
--------------------------

``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` then found the GDS up to date. It ran the feed-point and
pin checks, and then the sign-off run, the own checks and the views check side by side, in 50 minutes::

    PASS  electrical   13 of 13 items passed, 893 s
    PASS  slack        36 of 36 items passed, 902 s
    PASS  gatesim      24 of 24 items passed, 1725 s
    PASS  power        4 of 4 items passed, 2049 s
    PASS  ir           2 of 2 items passed, 2554 s
    PASS  routing      6 of 6 items passed, 2605 s
    PASS  drc          3 of 3 items passed, 2863 s
    PASS  mutants      2 of 2 items passed, 2966 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxe-1.1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check of the configuration passed too: lock, size, placement, structure, design, grid, equivalence,
crossings, coverage, bench, lvs, macros, parasitics, corners, exceptions, constrained, clocks, sdc, rtl and
goals. The run wrote release 1.1's rows of ``runs/signoff.csv``.

.. list-table:: sign-off figures (``build/signoff/rxe-1.1/report.json``)
   :header-rows: 1

   * - check
     - result
   * - setup
     - +6.5 ps at SS (``sr_ready`` to ``u_tag_array.hold_bits[32]``), +143.9 ps at TT, +211.8 ps at FF
   * - hold
     - +0.08 ps at FF, +6.1 ps at TT, +15.8 ps at SS, all on the scan path above. The SDC's 8 ps of hold uncertainty
       is inside these figures.
   * - slew and capacitance
     - 0 pins over. The worst slew is 319.4 ps at ``u_tag_array.gate[71].u_gate.u_icg/ENA`` at SS, against 320 ps.
       The copies' inputs no longer appear.
   * - clocks
     - clock slew 56.2 ps at TT (at most 60), port skew 20.6 ps at SS (at most 58.8), tree skew 56.0 ps
   * - power and IR drop
     - 116.7 mW at TT on the workload (macros 89.2 mW). Drop is 2.39% on VDD and 2.43% on VSS, against 3%.
   * - timed endpoints
     - 82,689, with 17 exceptions over 1,056 endpoints

.. list-table:: own checks and views (``make signoff``)
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew
     - pass: 341.5 ps and 62.9 ps at SS, 248.0 ps and 43.8 ps at FF. The earliest leaves are now the lifted
       branch's ``bank[0]`` output flops, at 278.5 ps.
   * - clock slew
     - pass: 107.2 ps worst at SS, against 320 ps
   * - SLVT share
     - pass: 9.5% of 88,620 logic cells
   * - no upper metal
     - pass: no shape on V7, M8, V8, M9 or V9
   * - four-state reset, RTL and final netlist; scan shift
     - pass
   * - views
     - pass: 15 of 15 views; 44 port paths within 0.50 ps of flat timing at SS and FF
   * - feed points, pins
     - pass: 30 points a rail agree with the grid; the outline and all 1,367 pin shapes equal release 1.0's

Hold meets at every corner, but by only 0.08 ps at FF, on the one scan path above. More margin would take a hold
repair after the lifted branch's wire is routed, which means one more route of the closing stage. That was not
done.

The commit after the records (55a90bc) rewrites only the stage's comments. The stage's stamp follows its content,
so ``make release-gds`` at 55a90bc ran the closing stage (2,760 s) and the final stage (405 s) again in the same
build folder, at 11 threads:

- The final DEF, netlist and database, and the closing stage's database, are byte for byte those of the run
  above (DEF SHA-256 ``5e0e331f...``, netlist ``fa793574...``). The final SPEF differs only in its ``*DATE`` line.
- The GDS's hash differs, since the file carries its write time in the header of every structure. The first GDS
  was not kept, so no other difference can be ruled out by comparing the files.
- ``signoff run signoff/rxe_1_1.toml --only drc,lvs -j 8 --out build/signoff/rerun-gds`` passes on the new GDS
  (drc 3 of 3, lvs 7 of 7), and so does the own check for upper metal.
- The sign-off run above judged the first GDS. Its other checks read the DEF, the netlist, the database or
  parasitics extracted from them, and those inputs are the same.
