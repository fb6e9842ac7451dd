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

Synthesis ran beside the sign-off run ``rate-1`` and a CI run on the other cores, and global placement beside
the CI run.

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
