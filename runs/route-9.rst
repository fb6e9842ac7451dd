route-9: a whole run from a clean checkout with the V1 spacing table, the split first and the leaf-order chains
================================================================================================================

This run took ``make signoff FLOW_THREADS=11 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 47e52ce into an empty build folder, in one make invocation, from synthesis to the sign-off verdict. It is
the first whole run with the V1 spacing table of the seven-layer technology (commit 9961918), the slew split ahead
of repair_design in the ECO (b7a1b92) and the scan chains in clock-leaf order after the tree (47e52ce,
``scan-1``). The flow's processes were held to 11 of the 15 cores. A run of b7a1b92 beside it, on the other
cores, was stopped at detailed routing to leave it the memory, and a CI run shared those cores for 32 minutes.

.. list-table:: flow stages (11 threads)
   :header-rows: 1

   * - stage
     - time
     - figures at SS
   * - synthesis, floorplan
     - 4.5 min, 1.7 min
     -
   * - global placement
     - 17.1 min
     - setup -12.6 ps (as ``route-8``)
   * - placement repair, detailed placement
     - 2.3 min, 4.0 min
     - setup +57.3 ps, congestion estimate -41.8 ps (as ``route-8``)
   * - clock tree, chain order, repair after the tree
     - 2.8 min, 0.6 min, 6.6 min
     - balanced leaves 359.1 to 395.3 ps; hops between leaves 10,750 to 1,337; 2,357 hold cells (``route-8``:
       4,639), setup +9.6 ps, hold +3.5 ps
   * - global route and two repair rounds
     - 30.5 min
     - -107.6 ps before repair, -6.2 ps after (two clone enables), hold +1.0 ps, no slew miss, no overflow
   * - detailed route
     - 68.6 min
     - 0 markers, 0 antenna violations, 1,219,550 um, 1,268,935 vias
   * - ECO rounds 1, 2, 3
     - 41.9, 45.3, 49.7 min
     - see below
   * - final stage
     - 8.0 min
     - setup +15.2 ps, TNS 0, hold +5.0 ps on the extracted final layout

Synthesis to the end of detailed routing took 2 hours 17 minutes, 5 minutes more than ``route-8``. Detailed
routing took 9.5 minutes more, with the V1 spacing table and a CI run on the other cores.

.. list-table:: ECO rounds, flow figures (setup at SS, hold at the worst corner)
   :header-rows: 1

   * - step
     - round 1
     - round 2
     - round 3
   * - routed and extracted: setup, TNS, hold (ps); slew misses
     - -26.6, -479.7, -5.4; 189
     - -44.3, -313.1, -4.9; 16
     - +13.2, 0, -1.9; 0
   * - clock pads taken out; latest leaf at SS (ps)
     - 254; 340.8
     - 17; 341.7
     - 2; 341.7
   * - nets split for slew; misses left after repair_design
     - 64; 25
     - 7; 4
     - 0; 0
   * - setup repair
     - +15.4 ps
     - +15.3 ps
     - +15.2 ps
   * - cells added in all
     - 90
     - 51
     - 5
   * - nets rerouted; router markers after the last iteration
     - 889; 0
     - 179; 0
     - 21; 0
   * - time
     - 41.9 min
     - 45.3 min
     - 49.7 min

The leaf-order chains cut the ECO's hold work. Round 1 added 90 cells against 817 in ``route-8`` and rerouted 889
nets against 2,337. Each round still took 42 to 50 minutes, and the time does not follow the count of nets. Round
3 rerouted 21 nets in 49.7 minutes: 17 minutes of extraction, clock trim and repair, 14 minutes of the router's
pin access over the whole design, and two router iterations of 7 to 8 minutes each. As in ``route-8``, round 1
read +15.4 ps in its repair and -44.3 ps once routed, at nets that the repair builds and times without wire.
Round 2's layout came out at +13.2 ps with no slew miss, and round 3 took hold from -1.9 ps back to +5.0 ps.

``scripts/hold_cells.tcl`` on the final layout counts 2,859 hold cells (291.6 um\ :sup:`2`), 491 of them on
scan-in paths only (50.1 um\ :sup:`2`). ``route-8`` had 6,410 (654.0 um\ :sup:`2`) and 4,047 (413.0 um\ :sup:`2`).

.. list-table:: own checks on the final layout
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew
     - pass: 341.7 ps insertion and 43.5 ps skew at SS, 251.7 and 40.5 ps at FF (``route-8``: 346.4 and 52.3 ps,
       259.8 and 49.3 ps)
   * - clock slew
     - pass: 110.3 ps worst at ``clkbuf_L5_167/A`` at FF, against 320 ps (``route-8``: 87.3 ps)
   * - SLVT share
     - pass: 10.7% of 87,816 logic cells (``route-8``: 10.4% of 91,450)
   * - no upper metal, four-state reset (RTL and netlist), scan shift
     - pass, every chain shifting in its new order
   * - views check
     - pass: 15 views, every pin, 44 port paths within 0.38 ps of flat timing at SS and FF

Sign-off judged the final layout in 40 minutes on 8 jobs, beside the own checks and the views::

    PASS  electrical   13 of 13 items passed, 805 s
    PASS  slack        36 of 36 items passed, 811 s
    PASS  routing      6 of 6 items passed, 2164 s
    PASS  ir           2 of 2 items passed, 2309 s
    PASS  drc          3 of 3 items passed, 2316 s
    PASS  mutants      2 of 2 items passed, 2397 s
    SIGNOFF PASS rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - ``route-9``
     - ``route-8``
   * - setup at SS
     - met, +15.2 ps (flow and sign-off agree)
     - met, +16.2 ps
   * - hold
     - met: +5.0 ps at FF, +11.1 ps at TT, +21.2 ps at SS
     - met: +5.0 ps at FF, +10.9 ps at TT, +17.8 ps at SS
   * - slew (electrical)
     - pass at every corner and mode
     - 2 pins at SS (323.1 and 321.3 ps)
   * - drc
     - pass, no marker in the windows that the deck ran
     - 1 marker of V1.S.2
   * - clocks
     - pass: clock-pin slew 56.6 ps at TT (limit 60), port skew 17.6 ps at SS
     - pass: 53.1 ps, 20.7 ps
   * - routing
     - pass, 1,221,765 um, 1,274,293 vias
     - pass, 1,211,814 um
   * - ir, power
     - pass: 2.41% VDD and 2.45% VSS at ``u_store_in.u_copy.u_macro``, 116.8 mW at TT (macros 89.3 mW, clock
       14.6 mW)
     - pass: 2.41% and 2.45%, 116.9 mW
   * - cells, area
     - 87,816 placed logic cells, 14,835 um\ :sup:`2` of cells
     - 91,450 cells, 15,207 um\ :sup:`2`
   * - lvs, equiv, crossings, gatesim, rtl, bench, coverage, mutants and the rest
     - pass
     - pass

Both misses of ``route-8`` are gone. The slew split ahead of repair_design left no slew miss at any corner, and
the V1 spacing table left no V1.S.2 marker. During the second ECO round the checkout was moved from 47e52ce to b007a6d, which empties ``signoff/pending``
and changes only documents, records and ``scripts/hold_cells.tcl``, which the flow does not read. A row under
which nothing fails fails sign-off, and the rows of both misses would otherwise have failed it. No flow input
changed, and every stage ran once in the one make invocation.

What was not run: the kit's DRC deck ran in sign-off's windows, not over the whole layout. ``make mutant-proof``
and ``make model`` are outside ``make signoff`` and did not run here.
