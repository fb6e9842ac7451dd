route-13: release 1.1's release run, one ``make signoff`` of one commit
=======================================================================

``route-12`` signed off a layout whose stages had run at three commits, and the last stage's file changed after
it. This run is the release run that it lacked: one ``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record``
from a clean checkout of commit 90f9990 into an empty build folder, at the default 11 flow threads, with nothing
else on the machine, from 14:29 to 21:35 on 2026-12-29. Nothing that the build reads changed during the run.

Every stage wrote the same database as ``route-12``'s stage of the same name, byte for byte (``cmp``), on a
machine of the same image. The synthesized netlist differs only in the build folder's name, which its source
attributes carry. So the last stage's reworded comment changed nothing, and ``route-12``'s record of the closing
and last stages holds for this layout too.

.. list-table:: stage times (11 threads) and figures at SS
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis, floorplan, macros, pins, grid
     - 6.8, 2.1 min
     - 79,204 cells; core 234.9 x 187.9 um, 49.7%
   * - global placement, scan stitching, placement repair, detailed placement
     - 31.8, 0.5, 3.2, 8.1 min
     - as ``route-12``
   * - clock tree, chain order, repair after the tree
     - 3.7, 0.7, 10.8 min
     - as ``route-12``
   * - global route and two repair rounds
     - 40.1 min
     - -84.6 ps before repair, -1.1 ps after round 2, hold +5.0 ps, no overflow
   * - detailed route
     - 79.3 min
     - 0 antenna violations
   * - timing round 1
     - 53.3 min
     - routed, extracted: -49.5 ps, 212 slew misses; repair to +15.4 ps; 0 markers
   * - timing round 2
     - 46.1 min
     - routed, extracted: -161.9 ps; repair to +15.6 ps; 515 nets rerouted, 0 markers
   * - closing stage
     - 42.4 min
     - cones copied from ``sr_ready`` and ``wb_ready``; 80 nets rerouted, 0 markers
   * - last stage
     - 49.4 min
     - 33 threshold swaps, sizing to +10.5 ps, 60 nets split; 131 nets rerouted, 0 markers, 0 antenna violations
   * - final stage
     - 6.7 min
     - extracted: setup +12.1 ps, TNS 0, hold +2.5 ps

Machine time was 1.0 to 1.2 times ``route-12``'s, longest in global placement (31.8 against 26.6 minutes).

Sign-off
--------

After the final stage the make passed the feed-point and pin checks (all 1,367 pin shapes equal release 1.0's)
and ran the sign-off run, the own checks and the views check side by side, in about 35 minutes::

    SIGNOFF PASS rxe-1.1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: sign-off figures (``build/signoff/rxe-1.1/report.json``), equal to ``route-12``'s
   :header-rows: 1

   * - check
     - result
   * - setup
     - +12.1 ps at SS (``u_snoop.match_address[9]`` to ``u_tag_array.committed``)
   * - hold
     - +2.5 ps at FF (``u_store_in.beat_data[13]`` to a store-queue macro's ``wdata_in[13]``), +10.9 ps at TT,
       +19.1 ps at SS
   * - slew and capacitance
     - 0 pins over; worst slew 304.5 ps at SS, against 320 ps
   * - clocks
     - clock slew 57.4 ps at TT (at most 60), port skew 18.9 ps at SS (at most 58.8)
   * - power and IR drop
     - 116.5 mW at TT on the workload; drop 2.39% on VDD and 2.43% on VSS, against 3%

.. list-table:: own checks and views (``make signoff``)
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew
     - pass: 338.6 ps and 49.6 ps at SS, 244.1 ps and 38.2 ps at FF
   * - clock slew
     - pass: 104.4 ps worst at SS, against 320 ps
   * - SLVT share
     - pass: 9.3% of 88,617 logic cells
   * - no upper metal, four-state reset (RTL and netlist), scan shift
     - pass
   * - views
     - pass: 15 of 15 views; 44 port paths within 0.51 ps of flat timing at SS and FF

The run wrote release 1.1's rows of ``runs/signoff.csv`` anew, with the same values as ``route-12``'s. The final
GDS differs from ``route-12``'s only in the dates of its library and structure records (235 records, compared
record by record), and the layout picture drawn from the final DEF is the same file. The protocol models and the two mutant proofs are outside ``make signoff`` and did not run.
