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

Synthesis ran beside the sign-off run ``rate-1`` and a CI run on the other cores.
