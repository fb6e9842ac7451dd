route-8: first whole run from a clean checkout, three ECO rounds with the slew split
=====================================================================================

This run took ``make route FLOW_THREADS=11`` from a clean checkout of commit 5951470 into an empty build
folder, then ``make signoff FLOW_THREADS=11 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` in the same checkout at
commit ee23e95 and, after its first ECO round stopped, at commit e9ffbf5. Those commits changed only the ECO
stage's sources, so every stage through detailed routing ran once on sources equal to the final ones, and the
three ECO rounds, the final stage, sign-off, the own checks and the views ran on e9ffbf5. The V1 spacing table of
commit 9961918 came after the run and is not in it. The run had the machine to itself apart from the probes of
``eco-3`` and a CI run.

.. list-table:: flow stages (11 threads)
   :header-rows: 1

   * - stage
     - time
     - figures at SS
   * - synthesis, floorplan
     - 4.6 min, 1.6 min
     -
   * - global placement
     - 17.9 min
     -
   * - placement repair, detailed placement
     - 2.3 min, 4.6 min
     - setup +57.3 ps, congestion estimate -41.8 ps
   * - clock tree
     - 2.7 min
     - balanced leaves 359.1 to 395.3 ps on placement parasitics
   * - repair after the tree
     - 7.9 min
     - setup +10.1 ps, hold +3.3 ps, 4,639 hold cells
   * - global route and two repair rounds
     - 31.4 min
     - -180.5 ps before repair, +0.6 ps after, hold +4.9 ps, 9 slew misses, no overflow
   * - detailed route
     - 59.1 min
     - 0 markers, 0 antenna violations, 1,207,213 um, 1,273,344 vias
   * - ECO rounds 1, 2, 3
     - 37.4, 37.9, 34.6 min
     - see below
   * - final stage
     - 5.9 min
     - setup +16.2 ps, TNS 0, hold +5.0 ps on the extracted final layout

Synthesis to the end of detailed routing took 2 hours 12 minutes, against about 3.6 hours for ``route-5`` on 8
threads with other runs beside it.

.. list-table:: ECO rounds, flow figures (setup at SS, hold at the worst corner)
   :header-rows: 1

   * - step
     - round 1
     - round 2
     - round 3
   * - routed and extracted: setup, TNS, hold (ps); slew misses
     - -28.0, -274.5, -4.5; 225
     - -58.1, -445.1, -7.4; 83
     - -49.0, -360.9, +2.3; 19
   * - clock pads taken out; latest leaf at SS (ps)
     - 244; 339.6
     - 4; 346.5
     - 0; 346.3
   * - nets split for slew; repair_design buffers
     - 18; 61 in 67 nets
     - 3; 10 in 11 nets
     - 0; 2 in 4 nets
   * - setup repair
     - +15.2 ps, 36 cells resized (30 by threshold), 1 pin swap
     - +16.5 ps, 4 resized by threshold
     - +16.2 ps, 9 resized (3 by threshold)
   * - hold repair: buffers; cells added in all
     - 982; 817
     - 237; 246
     - none; 4
   * - nets rerouted; router markers after the first and last iteration
     - 2,337; 9,050 and 0
     - 518; 2,335 and 0
     - 43; 619 and 0

The first attempt of round 1 stopped in the slew split (``eco-3``) and was started again at e9ffbf5; the table
gives the second attempt.

Round 1's repair read +15.2 ps and its routed layout -58.1 ps, and round 2's +16.5 ps and -49.0 ps, each time at
the snoop match stage (``u_snoop.match_stage_hold``). Their repair_design had buffered 67 and 11 nets, and a net
that the repair builds or changes has no wire until it is extracted again, so the repair timed those paths
without their wires. Round 3 changed only the sizes of 11 cells and added 4, and its routed layout read the
repair's own +16.2 ps.

.. list-table:: own checks on the final layout
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew
     - pass: 346.4 ps insertion and 52.3 ps skew at SS, 259.8 and 49.3 ps at FF (``route-7``: 343.1 and 42.4 ps)
   * - clock slew
     - pass: 87.3 ps worst at ``clkbuf_L4_423/A``, against 320 ps
   * - SLVT share
     - pass: 10.4% of 91,450 logic cells
   * - no upper metal, four-state reset (RTL and netlist), scan shift
     - pass
   * - views check
     - pass: 15 views, every pin, 44 port paths within 0.38 ps of flat timing at SS and FF

Sign-off (``SIGNOFF FAIL``, 25 checks passed) judged the final layout in 35 minutes on 8 jobs::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_tag_array.gate[95].u_gate.u_icg/SE 0.3231 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row rxe:slack: remove the row
    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ...' at (67.13, 47.15)
    SIGNOFF FAIL rxe (not signed off): 25 passed; failed: slack; open: drc, electrical

``slack`` failed only on its pending row: setup and hold are met at every corner and mode, and the row is gone from
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - ``route-8``
     - ``route-7``
   * - setup at SS
     - met, +16.2 ps
     - -27.0 ps on 12 endpoints
   * - hold
     - met: +5.0 ps at FF, +10.9 ps at TT, +17.8 ps at SS
     - met, +1.0 ps at FF
   * - slew (electrical)
     - 2 pins at SS (323.1 and 321.3 ps), none at TT and FF
     - 31 pins at SS, 19 at TT, 21 at FF
   * - clocks
     - pass: clock-pin slew 53.1 ps at TT (limit 60), port skew 20.7 ps at SS
     - pass: 52.7 ps, 19.6 ps
   * - routing
     - pass, 1,211,814 um
     - pass
   * - drc
     - 1 marker of V1.S.2 in the 96 windows that the deck ran
     - 3 markers of V1.S.2
   * - ir, power
     - pass: 2.41% VDD and 2.45% VSS at ``u_store_in.u_copy.u_macro``, 116.9 mW at TT (macros 89.3 mW, clock
       14.7 mW)
     - pass, the same
   * - lvs, equiv, crossings, gatesim, rtl, bench, coverage, mutants and the rest
     - pass
     - pass

The two slew misses are scan-enable pins of one tag clock gate and its clone. Before round 3 they read 390 ps.
That round's repair_design repaired their net on its own figures (2 buffers and 2 resized cells in 4 nets), and
it times the nets it builds without wire, so the slew split that followed it found nothing left. The ECO now
splits first (``eco-3``). The marker is a
routed ``VIA12`` on the CLK pin stub of ``u_tag_array.gate[85].u_gate.u_icg_clone_1`` (``ICGx8DC``), beside the
pin's own cut, the cause traced in ``eco-3``. The V1 spacing table that answers it (commit 9961918) came after
this run.
