route-10: release 1.1's first run of the flow, stopped at the global route for an RTL miss
==========================================================================================

This run took ``make gds FLOW_THREADS=11`` on a copy of the tree with release 1.1's RTL written in place: release
1.0's RTL with the SNOOP_DATA patches and the first form of the hand-off and register-port repairs. It is the
first layout of release 1.1 by the flow instead of the ECO. It was stopped at the start of the global route,
when the bench's ``merge_rate`` test showed two banks taking lines at 432.8 per 1,000 cycles instead of 500
(``runs/rate-1.rst``). The final repair changes the head's read issue, so every stage from synthesis runs again
in ``route-11``.

.. list-table:: flow stages (11 threads), against ``route-9``
   :header-rows: 1

   * - stage
     - time
     - ``route-9``
     - figures at SS
   * - synthesis
     - 5.1 min
     - 4.5 min
     - 79,175 cells (``route-9``: 79,561)
   * - floorplan, macros, pins, grid
     - 1.7 min
     - 1.7 min
     - core 234.9 x 187.9 um, 49.7%; all 1,218 signal pin shapes equal release 1.0's at the pin stage
       (``scripts/pin_table.py``)
   * - global placement
     - 31.6 min
     - 17.1 min
     - setup +40.7 ps (``route-9``: -12.6 ps)
   * - scan stitching, placement repair, detailed placement
     - 0.5, 2.8, 5.9 min
     - 2.3 and 4.0 min after stitching
     - 18,827 scan flops in 8 chains; setup +35.7 ps, then +30.1 ps
   * - clock tree, chain order, repair after the tree
     - 3.1, 0.5, 8.6 min
     - 2.8, 0.6, 6.6 min
     - balanced leaves 360.3 to 396.0 ps; hops between leaves 10,960 to 1,347; 2,483 hold cells; setup
       +5.7 ps, hold +3.9 ps

The flow's lines::

    flow: 4_1_cts took 185 s, exit 0
    flow: budgets on the tree: setup WNS -670.5 ps, TNS -120050.8 ps
    flow: after setup repair: setup WNS 5.9 ps, TNS 0.0 ps
    flow: hold repair added 2483 cells
    flow: setup WNS 5.7 ps, TNS 0.0 ps, hold WNS 3.9 ps

Global placement took 1.85 times as long as in ``route-9``, while the testbench's compiles ran beside it on four
of the other cores. The later stages took 1.0 to 1.5 times as long. The outline and pins of release 1.0 are kept:
the pin placer, given the same ports and constraints, put every pin shape where release 1.0's run did.
