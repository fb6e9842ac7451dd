route-4: the balanced wide-trunk tree, hold at three corners, the routed ECO in the chain
=========================================================================================

This run took the flow of commit 9ae38bb from a clean checkout with ``make signoff`` (8 threads). Its stages up
to detailed placement ran at commit 721cb91, whose sources of those stages are identical (content stamps); the
run was restarted at the clock tree when the wide rule was cut to six nets. It brings the tree of ``cts-3``, hold
repair at SS, TT and FF, the SRAM grids' 1.8 um halo, and the routed ECO stage in the chain to the final views.
Detailed routing finished after 2 h 3 min with 0 violations and 0 antenna violations (1,222,687 um of wire). The
routed ECO then started and was still in its detailed route at landing, so the run has no final layout of its
own, and the README's targets still quote ``route-3``. A final layout without the ECO was built from the
routed database in a scratch folder (``6_1_final`` loading ``5_2_route``) and judged by sign-off and the own
checks; those figures are below.

.. list-table:: flow figures at SS (``route-3`` for comparison)
   :header-rows: 1

   * - stage
     - route-3
     - route-4
   * - global placement, setup WNS (ps)
     - not recorded
     - -12.6
   * - detailed placement, setup WNS (ps)
     - +53.3
     - +57.3
   * - placement congestion estimate, overflowing edges
     - 454
     - 401
   * - tree: hold cells added, hold buffers at SRAM inputs
     - 5,292, not counted
     - 4,544, 0
   * - after the tree: setup / hold WNS on placement parasitics (ps)
     - not recorded
     - +10.2 / +3.3
   * - global route: overflow, setup WNS before repair (ps)
     - 0, -79.0
     - 0 after 15 rounds, -101.3
   * - global route: setup / hold WNS after repair (ps)
     - -29.4 / not recorded
     - -339.9 / -21.4
   * - detailed route
     - 0 markers in 63 minutes
     - 60,538 violations after round 0, 17,072 after round 1, 16,510 after round 2, 96 after round 5, 43 after
       round 8 (the first rounds about 25 minutes each, 2 h 25 min to round 9)

The repair after global route made setup worse, from -101.3 to -339.9 ps. The worst path ends at
``u_snoop.beat[1].data[254]`` and spends 634 ps in one repair buffer (``place10687``, ``BUFx3``) that drives
44 fF, with 390 ps of slew at the register; the next paths, at -220 and -169 ps, run into the bank write
data. The cause was not traced before landing. A first look points at the parasitics estimated from the
incremental global route of that net, since its slew and delay are far beyond what 44 fF gives a ``BUFx3``.
The hold repair left -21.4 ps after 484 buffers. Both are what the routed ECO is for, but it has not run.

The clock on the global route (report of the worst path): the launch register of that path clocked at 331 ps
and its capture register at 283 ps at SS, against 497 ps for the latest register of ``route-3`` after routing.
That is one pair, not the own check's measure over every register.

The flow's IR estimate (``flow/ir.tcl``) on the tree stage of this run, at 111.1 mW, read 2.36% on VDD and 2.31%
on VSS. It does not include routed wire, and sign-off read 0.1 to 0.3 points above the estimate on earlier runs.

The detailed route shared the machine with a second trial route for its first 15 minutes and with a CI run
for about 50 minutes (load 10 to 16 on 15 cores), so its round times are not those of a quiet machine. Route-3 reached 0 markers in 63 minutes.

Routed ECO
----------

On extracted parasitics the ECO's repair took setup at SS from -308.5 to +2.1 ps and hold from -18.3 to +5.0 ps
at all three corners (the estimate before its reroute), with 490 cells added (385 hold cells), 83 cells resized
and 1,227 nets rerouted; 182 slew misses were left::

    flow: routed, extracted: setup WNS -308.5 ps, TNS -4455.1 ps, hold WNS -18.3 ps (-18.3 ps with scan_en free), 569 slew and 1 cap misses
    flow: after setup repair: setup WNS 2.1 ps, TNS 0.0 ps, hold WNS -18.3 ps (-18.3 ps with scan_en free), 182 slew and 0 cap misses
    flow: after hold repair: setup WNS 2.1 ps, TNS 0.0 ps, hold WNS 5.0 ps (5.0 ps with scan_en free), 182 slew and 0 cap misses

Its detailed route was continued after landing, one session at a time on 4 threads. Each attempt spent about 25
to 40 minutes on pin access before routing. The first stopped 14 minutes into its first round::

    [ERROR DRT-1231] Pin u_writeback.second_data\[62\]$_DFF_P_/SE does not have access point

No cell near that flop had been added or moved, and every net on it still had its wires. With that flop's five
nets cleared, the second attempt passed the spot and stopped on two other scan flops' SE pins
(``bank[1].u_bank.held[0][20]`` and ``u_snoop.sr_data[98]``), whose nets had also kept their wires. The named pins
are not on rerouted nets, so clearing them one cell at a time does not converge. The first round also read
3,561 violations at 30% and 8,546 at 80% on a layout that had none, which points at the kept wires meeting the
new and moved cells. A full route of this database on the ECO's guides was started on 4 threads and stopped
unfinished, to free the machine. Run ``route-5``'s ECO stopped the same way on its first attempt, so the ECO stage
now takes every wire off after a first stop and routes the block again on its guides (``flow/5_3_eco.tcl``).

Final layout without the ECO
----------------------------

.. list-table:: sign-off and own checks on the final layout without the ECO (partial at landing)
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -308.5 ps at SS on 134 endpoints and -54.3 ps at TT on 2 (``u_snoop.buffer_bank[0]`` to
       ``u_snoop.beat[1].data[254]``); hold passes at SS, -10.3 ps at TT on 13 (``u_lookahead.read_line``
       scan-in) and -18.3 ps at FF on 69
   * - electrical
     - 566 pins over the 0.32 ns slew limit at SS (worst 1.496 ns at ``_089710_/A``), one output over its
       capacitance limit (``bank[3].u_bank.out_data[115]``, 67 fF)
   * - lvs, equiv, crossings, grid, placement, parasitics, corners, structure, design, size, bench, coverage,
       macros
     - pass
   * - clocks
     - passes (only its stale pending row failed)
   * - ir
     - passes (run after landing, below)
   * - power, drc, routing, mutants, gatesim and the rest
     - not finished at landing
   * - own checks
     - SLVT share (of 90,125 logic cells), no upper metal, four-state RTL and netlist, and scan shift through
       all eight chains pass; clock slew passes and insertion misses (below, run after landing)

Clock tree on the routed layout
-------------------------------

The own clock checks were run again after landing on the final layout without the ECO (its tree is the one the
ECO keeps), with extracted parasitics, once the shift-mode sessions had been made to open the held clock-gate
enables in one step (they had run for over an hour each before). Sign-off's ``clocks`` check had already passed
on this layout, and only the stale pending row failed it.

.. list-table:: ``clk`` from the corner pin, every register and SRAM clock pin (18,769), func and shift alike
   :header-rows: 1

   * - corner
     - latest (ps)
     - earliest (ps)
     - skew (ps)
     - limit
   * - SS
     - 376.7
     - 311.9
     - 64.8
     - 350 and 80
   * - FF
     - 275.6
     - 220.7
     - 55.0
     - 350 and 80

Skew passes, and insertion misses by 26.7 ps at SS (``route-3``: 497.0 and 168.0 ps). The clock-slew check
passes at SS and FF in both modes, with 108.7 ps worst against 320 ps at the input of the level-5 buffer that
the trunk drives. The latest pin, ``bank[2].u_bank.out_data[194]``, at SS::

    clkbuf_trunk_508/Y  (BUFx24)    26.7   37.8
    clkbuf_L5_167/Y     (BUFx24)    77.6  115.4   trunk wire and 44 fF
    clkbuf_L4_253/Y     (BUFx24)    53.9  169.3
    clkbuf_L3_254/Y     (BUFx24)    45.9  215.1
    clkbuf_L2_270/Y     (BUFx24)    59.9  275.0   15 fF of thin wire
    clkbuf_L1_274/Y     (BUFx24)    27.2  302.2
    clkpad_994/Y        (BUFx2)     30.3  332.6   balancing pad
    u_out_gate.u_icg_clone_3/GCLK   26.8  359.4   28 registers
    out_data[194]/CLK               17.3  376.7

(columns: delay and arrival, ps). The latest pin sits behind a balancing pad, so the leaf that the placement
estimate found latest is not the latest on routed wires. The pad's 30 ps exceed the 27 ps by which insertion misses.
Balancing to a target below the estimate's latest leaf, by about the pad delay, would trade some of the 15 ps of
skew margin for insertion; it was not tried in this session.

Static IR drop on the routed layout
-----------------------------------

Sign-off's ``ir`` check alone (``signoff run --only ir``) was run on the same layout after landing. Both rails
pass, with the peak beside the store queue's copy macro rather than in the west band's top row, where route-3
peaked before the SRAM grid halo was cut to 1.8 um:

.. list-table::
   :header-rows: 1

   * - rail
     - route-3
     - route-4 without the ECO
   * - VDD
     - 3.15%
     - 2.41% (16.9 mV at ``u_store_in.u_copy.u_macro``)
   * - VSS
     - 2.47%
     - 2.45% (17.2 mV, same place)

The total power behind it is 117 mW at TT. The check's per-instance table sums to 85.2 mW, of which the SRAM
macros' own Liberty gives 57.3 mW, the clock tree and its gates 15.1 mW, the registers 7.4 mW and the rest of the
logic 5.5 mW. The remaining 32 mW are the specification's per-macro additions, which sign-off puts on the macros.

Views on the routed layout
--------------------------

``make views-check`` was run on the same layout after landing (3 sessions side by side). All 15 views were
written, the LEF and the six Liberty models match the RTL's 50 ports (1,218 bits), and 44 port paths were compared
with flat timing at SS and FF. Every one agreed within 0.75 ps except the clock-to-output arcs of ``sr_valid`` and
``wb_valid``, 4.3 to 7.2 ps off in both models at both corners, so the check fails with 8 problems. Their output
buffers are the ones that stood about 120 and 136 um from their pins, which the flow now places beside them
(``place-7``); a routed layout built that way has not yet been checked.

The setup miss without the ECO is the one that the repair after global route created (the record's first
table), and the slew misses sit on the same kind of net; the ECO's repair clears the setup miss on extracted
parasitics.

Not run: a complete sign-off run of this commit.
