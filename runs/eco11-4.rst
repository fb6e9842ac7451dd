eco11-4: the release run of 1.1, stopped in release 1.0's detailed route
========================================================================

This was to be the release run of 1.1: ``make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of commit 976d3ae into an empty build folder, with ``signoff/pending`` empty and release 1.0's flow at its
default of 11 threads. It was stopped 2 hours 35 minutes in, during the first optimization iteration of release
1.0's detailed route. Nothing was judged, and no figure was recorded.

Every stage ran about 1.5 times as long as in the ``make signoff`` from a clean checkout of the release 1.0 tag
``rxe-1.0`` (commit 182873f) that rebuilt ``route-9`` on 2026-12-26 on the same kind of machine and reached release
1.0's GDS after 4 hours 44 minutes. Nothing else ran beside ``eco11-4`` for its first 2 hours 14 minutes. At that
pace release 1.0 would have reached its GDS after about 7 hours 20 minutes, and the whole run, with the ECO and
release 1.1's sign-off after it, would have taken about 10 hours. It was stopped to give the cores to the ECO
trials ``eco11-5`` and ``eco11-6``, and for its last 21 minutes it ran at the lowest priority beside ``eco11-5``.

.. list-table:: release 1.0's stages, minutes (``eco11-4`` on 11 threads against the rebuild of ``rxe-1.0``)
   :header-rows: 1

   * - stage
     - rebuild of ``rxe-1.0``
     - ``eco11-4``
     - ratio
   * - global placement
     - 17.1
     - 25.6
     - 1.50
   * - placement repair and detailed placement
     - 6.3
     - 9.8
     - 1.57
   * - clock tree, chain order, repair after the tree
     - 10.0
     - 15.0
     - 1.50
   * - global route and its two repair rounds
     - 30.5
     - 46.7
     - 1.53
   * - detailed route, iteration 0
     - 15.7
     - 26.3
     - 1.68

The rebuild was exact as far as it went. Release 1.0's synthesis wrote the same netlist as the rebuild of
``rxe-1.0`` but for the source paths in its attributes, and each of the 13 stages from scan insertion to the
global route's repair printed the same ``flow:`` lines, figure for figure::

    flow: global route: setup WNS -107.6 ps, TNS -1864.8 ps, hold WNS -20.3 ps
    flow: after repair round 1: setup WNS -20.6 ps, TNS -53.0 ps, hold WNS -9.2 ps, 62 slew misses
    flow: after repair round 2: setup WNS -6.2 ps, TNS -9.0 ps, hold WNS 1.0 ps, 0 slew misses

Detailed routing's iteration 0 ended on 60,493 violations in both. The patched synthesis, which ran beside release
1.0's flow, wrote the same netlist as in ``eco11-3`` but for source paths, and the same cones.

What was not run
----------------

Release 1.0's detailed route from its first iteration on, its three ECO rounds, its final stage, sign-off, own
checks and views; all of release 1.1's ECO, sign-off, own checks and views. Release 1.1 is not signed off.
