eco-3: routed slew, repair margins and the V1 corner spacing
============================================================

These probes ran on ``route-7``'s final ECO database (``5_4_eco.odb``) in a scratch folder, on 4 threads, with
the ECO of commit ee23e95 as one more round, then the final stage and ``signoff run --only
slack,electrical,routing,clocks``. The V1 trace read ``route-7``'s final layout and sign-off's DRC output. They
decided commits ee23e95 and 9961918.

Slew left by repair_design
--------------------------

Sign-off found 31 pins over the 0.32 ns slew limit at SS on ``route-7``, and the same 31 after the third round by
hand. Some of their nets, read on that round's final layout and SPEF:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - pin spread (um)
     - extracted
   * - ``net13214``
     - ``BUFx3``
     - 1
     - 116.5 x 4.9
     - 5.2 kOhm, 42.8 fF
   * - ``net9145``
     - ``BUFx5``
     - 1
     - 145.1 x 0.3
     - 6.0 kOhm, 45.0 fF
   * - ``net11348``
     - ``BUFx5``
     - 2
     - 115.6 x 28.9
     - 3.9 kOhm, 48.2 fF
   * - ``net15715`` (scan enable)
     - ``BUFx16f`` wire repeater
     - 24
     - 97.2 x 20.8
     - 7.7 kOhm, 33.0 fF
   * - ``net15658`` (scan enable)
     - ``BUFx16f`` wire repeater
     - 29
     - 55.5 x 65.0
     - 8.8 kOhm, 34.2 fF

The wire's own resistance sets these slews, so a stronger driver would not cure them. The ECO's repair_design
counted 13 of these nets and changed none::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
        final |     +0.0% |       0 |       0 |            13 |         0
    [INFO RSZ-0034] Found 13 slew violations.

With no parasitics source it judges each buffering on the wire load model, which has no wire, and finds nothing
to gain. The ECO now reads the misses that remain after repair_design and gives each such net a buffer that takes
the half of its loads farther from the driver, halfway between the driver and their centre (``BUFx4f``, or
``BUFx8`` for more than four loads). ``insert_buffer`` crashed in ``makeNewInstName`` unless it was given
``-buffer_name`` and ``-net_name``. The first version found each net again by its name in the database, and the
clean run ``route-8`` stopped there in its first round (``invalid command name "NULL"``, after repair_design had
added 61 buffers). Which name failed was not found: the same names, tried on that run's detailed route, were all
found. The split now takes the driver and loads from the timer and their terminals by ``sta_to_db_pin``, and it
names in the log any net that it cannot split instead of stopping (commit e9ffbf5).

Repair margins
--------------

In the third round tried by hand on the same layout (``route-7.rst``) the setup repair read +3.1 ps and sign-off
-10.1 ps. Setup repair now keeps a 15 ps margin and hold repair a 10 ps setup margin, and a third round runs in the
flow (``flow/5_5_eco.tcl``).

Result of one round
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - third round by hand (commit bb8dec6)
     - this round (commit ee23e95)
   * - nets split for slew
     - none
     - 13
   * - flow after setup repair
     - +3.1 ps
     - +17.5 ps (13 cells resized, 4 pin swaps)
   * - cells added, nets rerouted
     - 57, 150
     - 70, 220
   * - incremental route
     - 0 markers
     - 0 markers, 0 antenna violations
   * - final stage, flow
     - -10.6 ps, hold +1.7 ps
     - -13.9 ps, hold +1.7 ps
   * - sign-off setup at SS
     - -10.1 ps on 2 endpoints
     - -13.3 ps on 3 endpoints
   * - sign-off slew
     - 31 pins at SS
     - none at any corner (``electrical`` fails only on its pending row)
   * - sign-off routing, clocks
     - pass, pass
     - pass, pass

The split cleared every slew miss in one round. Setup did not gain: the repair's largest step on the worst path
was one pin swap, worth 26 ps on the stale parasitics and about 14 ps once routed, so the margin was spent
before the path's cells were touched. The path is unchanged in its cells (``sr_ready`` through ``OA211x2`` in RVT
and two ``BUFx16f`` wire repeaters into the enables of ``u_snoop.u_output_data_gate``'s clones, design review T4).
Later rounds see it on routed parasitics.

V1 corner spacing
-----------------

Each of ``route-7``'s three V1.S.2 markers is a routed ``VIA12`` on the upper M1 stub of a clock gate's CLK pin,
one M2 track above the pin's M2 rail, beside the gate's own CLK cut on the same net:

.. list-table::
   :header-rows: 1

   * - marker (um)
     - net
     - clock gate
     - gap x, y (nm)
     - routed by
   * - (68.69, 44.45)
     - ``clknet_pad_108``
     - ``u_tag_array.gate[6].u_gate.u_icg_clone_3`` (ICGx4DC)
     - 4, 18
     - detailed route
   * - (46.07, 47.35)
     - ``clknet_clkbuf_L1_204``
     - ``u_tag_array.gate[12].u_gate.u_icg_clone_1`` (ICGx4DC)
     - 10, 18
     - ECO round 2
   * - (168.26, 79.75)
     - ``clknet_clkbuf_L1_436``
     - ``u_writeback.copy[3].beat[0].u_beat_gate.u_icg_clone_12`` (ICGx8DC)
     - 4, 18
     - ECO round 1

The corner distance is 18.4 or 20.6 nm against 23 nm. The cell's cut stands 14 or 28 nm off the M1 track grid,
so any via on the stub lands that close. The kit's LEF gives V1 only ``SPACING 0.018``, which the router holds in
every direction. ``scripts/make_tech7.py`` now adds a LEF58 cut class and spacing table: 0.023 um between V1 cuts
whose projections neither overlap nor touch, 0.018 um otherwise. The router's check (``drt::check_drc``) with the
rule found exactly 5 such pairs on ``route-7``'s final layout: the three markers and two more of the same kind at
(8.31, 101.15) and (165.24, 82.45) um, outside the 96 windows that the deck ran. It flagged no aligned pair. With
the overlap limit (PRL) at 0 instead of -1 nm, it also flagged 7 pairs of touching cuts at ``SDFHx4`` pins, two of
them in windows where the deck found nothing. A crop of 6,272 cells around the five sites, routed again from scratch
with the rule, had no marker, but the same crop without the rule did not repeat the fault either. No whole run has
used the rule.

Setup repair ahead of repair_design
-----------------------------------

``route-8`` showed the repair reading +15 to +16 ps in each round while the routed layout of rounds 1 and 2 read
-58.1 and -49.0 ps (``route-8.rst``). A round was tried by hand on ``route-8``'s second-round layout with setup
repair moved ahead of repair_design and limited to sizing, threshold swaps and pin swaps
(``-skip_buffering -skip_gate_cloning -skip_buffer_removal``). The repair reached +16.2 ps with 9 cells resized,
the same as the flow's third round, and repair_design after it stopped with RSZ-0074. The order was left as it
is.

Split ahead of repair_design
----------------------------

``route-8`` left 2 scan-enable pins at 323.1 and 321.3 ps at SS. Before its third round they read 390 ps, and
that round's repair_design repaired their net on its own figures, with the new nets timed without wire, so the
split after it found nothing. One more round was tried by hand on ``route-8``'s final layout with the split moved
ahead of repair_design, on 12 threads: it split 1 net, added 1 cell, rerouted 4 nets with 0 markers, and the final
stage read setup +16.2 ps and hold +5.0 ps as before. ``signoff run --only slack,electrical,routing`` then passed
slew at every corner and mode, met setup and hold (both checks failed only on their pending rows), and passed
routing. The drc check was not run on it. The flow now splits first.
