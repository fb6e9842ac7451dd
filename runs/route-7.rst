route-7: two ECO rounds, the wide rule kept, a slow clock leaf split
=====================================================================

This run continued ``route-5``'s build with ``make signoff FLOW_THREADS=12 SIGNOFF_FLAGS=--record`` at commit
b7fee10 (4 threads for sign-off). The content stamps of every stage through detailed routing matched, so those
stages are ``route-5``'s (8 threads), and both ECO rounds, the final stage, sign-off, the own checks and the views
ran on the new sources. The changes against ``route-6`` are those of ``eco-2``: the ECO runs twice, the wide-rule
clock nets get rectangles of their wide paths before each incremental route, and a clock leaf whose registers see
more than 64 ps of slew at SS is split.

.. list-table:: ECO rounds and final stage, flow figures (setup at SS, hold at the worst corner)
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - slew misses
   * - routed and extracted (``route-5``'s layout)
     - -51.3
     - -386.0
     - -4.8
     - 254
   * - round 1: after the clock trim (209 pads) and the split (1 gate)
     - -51.3
     - -363.2
     - -14.0
     - 254
   * - round 1: after repair (816 cells)
     - +2.4
     - 0
     - +5.0
     - 62
   * - round 1 routed and extracted (2,239 nets rerouted)
     - -44.9
     - -346.1
     - -6.3
     - 66
   * - round 2: after the clock trim (34 pads)
     - -44.9
     - -346.2
     - -11.7
     - 66
   * - round 2: after repair (282 cells)
     - +2.1
     - 0
     - +5.0
     - 34
   * - final layout, extracted (666 nets rerouted in round 2)
     - -35.3
     - -238.9
     - +1.0
     - 33

Round 1 took 47 minutes and round 2 35, each with 0 markers and 0 antenna violations at the end of its
incremental route (8,830 and 1,885 markers after the first iteration). The final stage took 5 minutes.

.. list-table:: own checks on the final layout
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew
     - pass: 343.1 ps insertion and 42.4 ps skew at SS, 249.9 and 39.3 ps at FF (``route-6``: 357.2 and 55.9 ps)
   * - clock slew
     - pass: 107.3 ps worst at ``clkbuf_L5_167/A``, against 320 ps
   * - SLVT share
     - pass: 10.3% of 91,485 logic cells
   * - no upper metal, four-state reset (RTL and netlist), scan shift
     - pass
   * - views check
     - pass: 15 views, every pin, 44 port paths within 0.38 ps of flat timing at SS and FF

Sign-off (``SIGNOFF FAIL``, 23 checks passed) judged the final layout::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row rxe:routing: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row rxe:clocks: remove the row
    OPEN  drc          3 of 4 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        35 of 36 items passed
    SIGNOFF FAIL rxe (not signed off): 23 passed; failed: routing, clocks; open: drc, slack, electrical

``routing`` and ``clocks`` failed only on their pending rows, which named misses that no longer exist; the rows are
gone from ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - ``route-7``
     - ``route-6``
   * - setup at SS
     - -27.0 ps on 12 endpoints, ``sr_ready`` to ``u_snoop.u_output_data_gate.u_icg_clone_4/ENA``
     - -57.1 ps on 11 endpoints
   * - hold
     - met at every corner (+1.0 ps at FF)
     - -6.2 ps at FF on 16 endpoints
   * - slew (electrical)
     - 31 pins at SS, 19 at TT, 21 at FF (worst 391.5 ps at ``_073932_/A``)
     - 89, 53 and 50
   * - clocks
     - pass: clock-pin slew 52.7 ps at TT (limit 60), port skew 19.6 ps at SS
     - 11 pins at 66.0 ps at TT
   * - routing
     - pass
     - 67 spacing misses beside the wide-rule clock nets
   * - drc
     - 3 markers of V1.S.2 in the 96 windows that the deck ran
     - 2 markers of V1.S.2
   * - ir, power
     - pass: 2.41% VDD and 2.45% VSS at ``u_store_in.u_copy.u_macro``, 116.9 mW at TT (macros 89.2 mW,
       clock 14.7 mW)
     - pass, 116.9 mW
   * - lvs, equiv, crossings, gatesim, rtl, bench, coverage, mutants and the rest
     - pass
     - pass

Sign-off took 66 minutes on 4 jobs, ``drc`` the longest.

The worst setup path runs from ``sr_ready`` (input delay 530 ps from the port budget's reference register,
clocked at 322.9 ps) through 9 cells into the enable of a clone of the snoop unit's output data gate. The gate's
clock pin arrives at 243.2 ps, one stage ahead of its registers, and an ``ICGx8DC`` needs 69.2 ps of setup at
SS, so the path has 462 ps and takes 489 ps. This is the design review's T4 (clone enables).

On the final layout the flow itself read -35.3 ps of setup, on another path, where sign-off read -27.0 ps. The
difference is the port budget's reference register, which the SDC picks by clock arrival when it is read: the
flow read the SDC before any parasitics, sign-off on the extracted wires. Read again after the extracted
parasitics, the flow gave -28.5 ps on sign-off's worst path (``eco-2``). The ECO's repair thus aimed at port
budgets timed from another register.

Third round by hand
-------------------

A third ECO round ran by hand in a scratch folder on a copy of this run's ``5_4_eco.odb``, with the SDC read
again after the extracted parasitics and after the clock trim (commit bb8dec6, 6 threads). It started from
-28.5 ps of setup (TNS -164.3 ps), +1.0 ps of hold and 33 slew misses, took out 11 more pads, added 57 cells
(repair +3.1 ps setup, +5.0 ps hold, 33 slew misses by its own figures) and rerouted 150 nets. Its first
detailed-route session was killed by the kernel for want of memory while sign-off and another trial ran beside
it, and the route session was started again on its own (10 threads): 0 markers and 0 antenna violations. The
final stage (commit bb8dec6, which reads the SDC again after extraction) then read -10.6 ps of setup (TNS
-21.1 ps) and +1.7 ps of hold.

It was judged by ``signoff run --only slack,electrical,clocks,routing`` on the scratch folder and by the own
insertion check; drc, lvs and the rest were not run on it, and neither were the views.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-7``
     - third round (scratch)
   * - setup at SS, sign-off
     - -27.0 ps on 12 endpoints
     - -10.1 ps on 2 endpoints, ``sr_ready`` to ``u_snoop.u_output_data_gate.u_icg_clone_4/ENA`` again
   * - hold, sign-off
     - met at every corner
     - met at every corner
   * - slew misses at SS, sign-off
     - 31
     - 31 (the same pins; the round's repair_design fixed none of its 33)
   * - clock insertion and skew at SS
     - 343.1 and 42.4 ps
     - 340.6 and 39.9 ps
   * - sign-off routing and clocks
     - pass
     - pass (clock-pin slew 52.8 ps at TT)

The round started from sign-off's own setup figure (-28.5 ps in the flow against -27.0 ps), so its repair aimed
at sign-off's port budgets, and setup came within 10.1 ps on the same two clock-gate enables. How much of the
gain is the third round and how much the SDC cannot be told apart from this one trial. The slew misses stay,
since repair_design changes nothing on them.
