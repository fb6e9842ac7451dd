route-6: the clock trim and the split-wire fix in the ECO
=========================================================

This run continued ``route-5``'s build with ``make signoff SIGNOFF_FLAGS=--record`` at commit 36444f8 (12 flow
threads, 4 for sign-off). The content stamps of every stage through detailed routing matched, so those stages are
``route-5``'s (8 threads), and the ECO stage, the final stage, sign-off, the own checks and the views ran on the
new sources. Two earlier starts of the ECO at efeb6e7 and 3ca31ca were stopped when the fixes below landed; both
had stopped again with DRT-1231 on ``u_tag_array.hold_bits[88]`` SE.

The ECO trimmed the clock tree's pads on the extracted wires (``cts-4``), repaired, and routed incrementally with
the nets split over their own pins cleared (``eco-1``). For the first time the incremental route finished, with no
full reroute.

.. list-table:: ECO and final stage at SS (setup) and at the worst corner (hold), flow figures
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
   * - after the clock trim (209 pads)
     - -51.3
     - -363.2
     - -14.0
     - 254
   * - after repair_design
     - -36.4
     - -239.1
     - -14.0
     - 62
   * - after setup and hold repair (798 cells added)
     - +2.4
     - 0
     - +5.0
     - 62
   * - final layout, extracted again
     - -40.5
     - -295.8
     - -7.6
     - see sign-off

The repair ran on the extracted parasitics of the nets it found, and the nets it made or split had no wire yet, so
its figures were those of stale parasitics: a repair buffer's input kept the whole extracted net as its load, and
62 slew misses stayed on such buffers (``wire21220/A`` at 369.7 ps, the worst) and on pins behind them. The
reroute of 2,201 nets (6 of them for a wire split over their own pin) then put setup back at -40.5 ps and hold
at -7.6 ps.

The ECO's detailed route took 11 minutes of pin access and about 22 of routing, ending with 0 markers (7,933,
763, then down to 0) and 0 antenna violations; the whole stage took 53 minutes, against about 2 hours for a full
reroute. The final stage took 8 minutes.

.. list-table:: own checks on the final layout
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew
     - fail: 357.2 ps insertion, 55.9 ps skew at SS; 259.8 and 48.2 ps at FF (``route-4``: 376.7 and 64.8)
   * - clock slew
     - pass
   * - SLVT share, no upper metal, four-state reset (RTL and netlist), scan shift
     - pass
   * - views check
     - pass: 15 views, every pin, 44 port paths within 0.38 ps of flat timing at SS and FF (``route-4``: 4.3 to
       7.2 ps on ``sr_valid`` and ``wb_valid``)

In ``make signoff`` the insertion check and the views first stopped on stamp errors, because the makes that ran
side by side wrote and removed the same temporary stamp file. The stamps themselves were unchanged, and both were
run again on the same layout with the fixed stamp rule (commit 00c98ca), in separate output folders.

Sign-off (``SIGNOFF FAIL``, 23 checks passed) judged the final layout::

    FAIL  clocks       14 of 16 items passed
    FAIL  routing      5 of 7 items passed
    FAIL  drc          3 of 4 items passed
    SIGNOFF FAIL rxe (not signed off): 23 passed; failed: routing, drc, clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - ``route-6``
     - cause, as far as traced
   * - slack
     - setup -57.1 ps at SS on 11 endpoints (``sr_ready`` to ``u_snoop.u_output_data_gate.u_icg_clone_4/ENA``),
       hold -6.2 ps at FF on 16 (``u_store_in.beat_mask[24]`` into the header macro)
     - the ECO's repair read the extracted parasitics of the nets it found, not of those it made
   * - electrical
     - 89 slew misses at SS, 53 at TT, 50 at FF (worst 593 ps at the merge gates' SE pins)
     - the same: repair_design buffered nets whose whole extracted load stayed on the first segment
   * - clocks
     - clock-pin slew at TT 66.0 ps on 11 register pins, against 60
     - ``u_writeback.copy[0].beat[0].u_beat_gate.u_icg_clone_28`` drives 38 registers and 32.3 fF, with 20.4 ps
       of wire to its farthest pin; not compared with the layout before the ECO
   * - routing
     - 43 spacing misses on M5 and 24 on M6, each between a wide-rule clock net (``clknet_clkbuf_L5_167``, the
       ``L4`` nets) and a neighbour
     - the pad trim changed those nets, and the incremental route rerouted them beside kept wires with no router
       marker; ``route-4``'s full route passed
   * - drc
     - 2 markers of V1.S.2 at (68.69, 44.45) and (168.26, 79.75) um
     - not traced
   * - lvs, equiv, ir, power, crossings, gatesim, rtl, bench, coverage, mutants and the rest
     - pass (IR and power at 116.9 mW)
     -

Two changes follow from these figures and were not run through a whole stage at landing: trimming only pads
whose input net has no wide rule, and running the ECO a second time on its own extracted output. The second was
tried by hand: the ECO stage was run again in a scratch folder on this run's ECO database, and its figures are
below.

The second round (the same ``flow/5_3_eco.tcl`` at commit a5c6173, 10 threads, on a copy of this run's ECO
database in a scratch folder, then ``flow/6_1_final.tcl``) took out 37 more pads (leaves from 304.9-357.2 to
296.0-341.8 ps on its estimate), added 339 cells and rerouted 780 nets, none of them split over its own pin, in
46 minutes with 0 markers and 0 antenna violations. It was judged by the project's insertion check and by
``signoff run --only slack,electrical,clocks,routing`` (``SIGNOFF PARTIAL``); drc, lvs and the rest were not run
on it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-6``
     - second ECO round (scratch)
   * - setup WNS at SS, flow / sign-off (ps)
     - -40.5 / -57.1 (11 endpoints)
     - -16.9 / -36.5 (22 endpoints, ``sr_ready`` to ``u_tag_array.hold_bits[94]``)
   * - hold WNS, flow / sign-off (ps)
     - -7.6 / -6.2 at FF
     - +1.7 / met at every corner
   * - slew misses at SS (sign-off)
     - 89
     - 44 (worst 391 ps at ``_073932_/A``, then tag-array clock-gate SE pins)
   * - clock insertion, skew at SS (ps)
     - 357.2, 55.9
     - 346.0, 43.1 (pass; 252.4 and 40.4 at FF)
   * - clock-pin slew at TT over 60 ps
     - 11 pins, 66.0 ps
     - 11 pins, 66.0 ps
   * - spacing misses beside the wide-rule clock nets
     - 67
     - 79

A second round therefore meets the insertion limit and hold, and halves setup and slew, while the spacing misses
grow with each reroute of the wide-rule nets. The flow still runs one round.
