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

The first timing ECO round started at the end of the detailed route and had extracted the routed layout, trimmed
the clock pads and begun its repair when the sitting ended::

    flow: routed, extracted: setup WNS -59.3 ps, TNS -1848.7 ps, hold WNS -2.9 ps (-2.9 ps with scan_en free), 248 slew and 0 cap misses
    flow: took out 625 clock delay pads
    flow: split 5 clock leaves
    flow: after the clock trim: setup WNS -60.9 ps, TNS -2039.2 ps, hold WNS -13.6 ps (-13.6 ps with scan_en free), 248 slew and 0 cap misses

``route-9``'s first round read -26.6 ps, TNS -479.7 ps and 189 slew misses at the same point, and its three rounds
ended at +15.2 ps. Whether ``route-11``'s rounds close is not known yet. The round's database was not written, so
the run resumes from the routed database ``5_2_route.odb``.

Not run
-------

The timing ECO rounds, the final stage, the GDS, the sign-off run, the own checks and the views of this layout.

The worst path from ``wb_ready`` after detailed placement, with an ideal clock and placement parasitics, goes
into the head's ``read_pinned`` flop through the pinned buffer's free term with +120.5 ps of slack::

    410.0  410.0 ^ input external delay
     68.0  481.4 ^ input1010/Y (BUFx2_ASAP7_75t_L)
    130.3  611.7 ^ _105619_/Y (OR2x2_ASAP7_75t_R)
    ...
     32.4  996.9 v _122827_/Y (OA21x2_ASAP7_75t_R)
           996.9 v u_head.read_pinned$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           120.5   slack (MET)

``signoff run signoff/rxe_1_1.toml --only gatesim -D flow=`` this run's folder passed all 12 bench runs on the
synthesis netlist from four start states, and failed on the final netlist, which did not exist yet.
