eco-2: wide-wire spacing in the ECO route, a slow clock leaf, and the repair's parasitics
=========================================================================================

These probes ran on ``route-5``'s detailed route (``5_2_route.odb``) and ``route-6``'s final layout, in a scratch
folder, with the router's own check (``drt::check_drc``) and OpenSTA. They decided the changes of commit b7fee10.

Spacing beside the wide-rule clock nets
---------------------------------------

Sign-off's routing check found 67 spacing misses on ``route-6``'s final layout, each between a net of the
non-default rule ``clock_wide`` (0.120 um wide on M5, 0.160 um on M6 and M7) and a neighbour 0.024 um away, such
as ``_000911_`` beside ``clknet_clkbuf_L5_167`` at (61.81, 72.90) um. Sign-off holds such nets to the LEF's
spacing, not to the rule's, and the LEF's spacing table asks 0.072 um beside an M5 wire wider than 0.024 um. The
ECO's detailed route had reported 0 markers.

The wide-rule nets were not rerouted by the ECO: their pins, cells and places were the same in ``5_2_route.odb``
and ``5_3_eco.odb``. The neighbours were. In a window of 8 x 25 um around those misses the router's check gave:

.. list-table::
   :header-rows: 1

   * - layout read by the check
     - markers
   * - ``6_final.odb`` as written by the flow (with or without its guides, at the flow's or sign-off's grid)
     - 1 (a corner spacing on M3), none beside the wide nets
   * - every net's wires read back from the DEF that sign-off's routing check writes
     - 16, among them every miss that sign-off reported there
   * - ``clknet_clkbuf_L5_167`` alone read back from that DEF
     - 16
   * - the wide nets, or ten neighbours and ``clknet_clkbuf_L5_167``, read back from a DEF that the flow writes
     - 1
   * - the wide nets read back from the flow's DEF with a rectangle of each wide path's shape added, saved and
       read again from the database
     - 16

For ``clknet_clkbuf_L5_167``, sign-off's DEF holds 27 rectangles: the 13 that the flow's DEF holds as well, and
one of each wide path's own shape beside the path. The router's check therefore applies the wide-wire spacing
to such rectangles and not to a wide path read from the database, so the incremental route, which reads the kept
wires from the database, saw nothing wrong with new wires at the default spacing beside them. The full route had routed the wide nets itself: ``5_2_route.odb`` read
back from DEF had 530 markers of the router's check in the whole block (corner spacing, end-of-line keep-out,
metal spacing), none of them on a wide-rule net, and sign-off's routing check passed ``route-4``'s full route.

Fix: before each incremental route, ``flow/5_3_eco.tcl`` writes the rule's nets to DEF with those rectangles
added and reads them back (``restate_rule_wires``). The shapes do not change. In ``route-7`` both ECO rounds
routed to 0 markers with the rectangles in place, and sign-off's routing check found no miss.

Slow clock-pin edge behind one clock gate
-----------------------------------------

Sign-off's clock check found 11 register clock pins at 66.0 ps of slew at TT (limit 60 ps), all behind
``u_writeback.copy[0].beat[0].u_beat_gate.u_icg_clone_28``, an ICGx8DC (the largest clock gate) with 38
registers, 14.4-18.7 fF of pin load and 13.7 fF of wire. The figure was the same on ``5_2_route.odb`` (66.05 ps)
as on the final layout (66.05 ps), so the ECO did not cause it; ``route-4``'s route had passed. At the slow corner
the same pins read 73.8 ps, and no other clock leaf of the layout passed 59.6 ps there.

Fix: the ECO splits every clock leaf whose worst register pin passes 64 ps at SS: a copy of the gate with the same
inputs takes the half of the registers beyond the median along the wider side of their spread and stands at their
centre (``split_slow_clock_leaves`` in ``flow/clock_trim.tcl``). On ``route-6``'s final layout it split that one
gate, 19 of 38 registers to the copy.

Parasitics of the nets that the repair changes
----------------------------------------------

The ECO's repair reads extracted parasitics, and a net that it splits keeps the whole extracted net on its first
part (``route-6``: 62 slew misses stood after repair_design on its own figures, and the final extraction put
setup at -40.5 ps after the repair had read +2.4 ps). Two sources were tried for the changed nets:

- global routing (``estimate_parasitics -global_routing`` before reading the extracted parasitics):
  repair_design stopped with RSZ-0074 on ``_066225_`` (``found route to 1 pins, expected 2``), since the global
  routes that the router takes from the database's guides miss pins of routed nets. A new global route in the
  same session (16 s) left the same error, and with the guides removed first, ``global_route -start_incremental``
  found no routes (EST-0005).
- placement (``estimate_parasitics -placement`` before reading the extracted parasitics): repair_design stopped
  with EST-0104 (``inconsistent parasitics state``), since the clock trim had changed nets by database edits after
  the estimate. With the estimate and the extracted parasitics read again after the trim, the repair ran: 32 slew
  misses after repair_design by its own figures, against 62 with no source, and 808 cells added (3 threads, in
  a scratch folder, on ``route-5``'s layout). Routed and extracted, it came out far worse than the same round
  with no source (``route-7``'s round 1), both timed with the SDC read after the extracted parasitics: setup
  -95.9 ps and TNS -960.0 ps against -33.7 and -220.4, hold -6.8 against -6.3 ps, 88 slew misses against 66.
  The placement estimates misled the repair more than the stale parasitics did, so the source was dropped.

The flow runs two rounds, the second on the first round's extracted wires, with no source (commit b7fee10).

Cut resistance
--------------

Sign-off sets the cut layers' resistance (V1 to V3 17.2 ohms, V4 and V5 11.8, V6 8.2) before it extracts. The
flow's extraction does not. Extracting ``route-7``'s final layout with those values set gave a SPEF equal to the
flow's byte for byte apart from its date, so the kit's extraction rules do not read them. Sign-off's own SPEF of
``route-7`` equals the flow's ``6_final.spef`` below its header: the flow and sign-off time the same parasitics.

Port budgets and the SDC
------------------------

On ``route-7``'s final layout the flow read -35.3 ps of setup and sign-off -27.0 ps, on different paths. The SDC
times the port budgets from the register whose clock arrives nearest the mean (``at_mean_arrival``), chosen when
the SDC is read. The flow's stages read it right after the database, before any parasitics, and picked
``u_snoop.input_id[3]``; sign-off reads it on the extracted wires. Read again after the extracted parasitics, the
flow picked ``bank[3].u_bank.macro_write_data[246]`` and gave -28.5 ps on sign-off's worst path, 1.5 ps from
sign-off's figure (sign-off picked a third register, ``bank[1].u_bank.merge_data[0][24]``). The ECO's repair had
therefore timed the port paths from another register than sign-off does.
