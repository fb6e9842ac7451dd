eco11-5 and eco11-6: the ECO of commit 976d3ae twice, and the first routes in name order
========================================================================================

``eco11-5`` ran ``make signoff-1.1 SIGNOFF_THREADS=8`` in the clone of ``eco11-3``, moved to commit 976d3ae with its
ECO folder and the ECO's sign-off folder removed. Its ``build/flow`` is the copy of the rebuild of ``rxe-1.0``
that ``eco11-3`` used, so make found release 1.0 up to date and built the patched copy, the patched synthesis,
the cones, the ECO, its sign-off, own checks and views. It is the first run of commit 8c1d6c7, which destroys
the dead nets in name order, through its routes.

``eco11-6`` ran the same commit's ECO stages again by hand, in a folder of its own, at the same 8 threads and
from the same release 1.0 database, patched synthesis and cones, to see whether the ECO repeats. It started 20
minutes after ``eco11-5`` and ran beside it, while ``eco11-4`` had been stopped.

The ECO repeats
---------------

Both runs wrote the same database after the patch and its route (``2_patch.odb``), byte for byte, and the same
``flow:`` lines in the patch and in round 1's repair::

    flow: the old data cones hold 219 cells, 189 of them driving nothing else
    flow: copied 404 cone cells and 33 registers
    flow: clocked 33 registers from 18 clk leaves, the slowest at 25.7 ps at SS before the ECO
    flow: rerouting 720 nets, 0 of them for a wire split on their own pin
    flow: detailed route done, 0 markers
    flow: routed, extracted: setup WNS -13.7 ps, TNS -13.7 ps, hold WNS -13.0 ps (-13.0 ps with scan_en free), ...
    flow: after hold repair: setup WNS 16.1 ps, TNS 0.0 ps, hold WNS 5.0 ps (5.0 ps with scan_en free), ...
    flow: the round added 10 cells
    flow: rerouting 25 nets, 0 of them for a wire split on their own pin

With the dead nets destroyed in name order, the patch rerouted the same 720 nets as in ``eco11-3``, now in one
order in every run. Its routed layout read setup -13.7 ps and hold -13.0 ps (``eco11-3``: -13.5 and -13.7 ps), and
round 1 added 10 cells and rerouted 25 nets (``eco11-3``: 11 and 28). Round 2 found nothing to repair, as before.

Round 1's route ran out of memory
---------------------------------

The two runs side by side did not fit in the machine's 47 GB. Each round keeps its design loaded (5.4 GB) while
its detailed route runs in a process of its own, which reached 19.1 GB in ``eco11-5`` and 18.5 GB in ``eco11-6``
in the first optimization iteration. The kernel then killed ``eco11-5``'s router::

    Out of memory: Killed process 2548 (openroad.bin) total-vm:19914476kB, anon-rss:19103908kB, ...
    Error: 3_round.tcl, 115 detailed route of 3_round failed (attempt 1), see .../logs/3_round_route_1.log

``eco11-6`` went on alone. Since both runs had been equal up to that route, ``eco11-5`` took ``eco11-6``'s
``3_round.odb`` and ``4_round.odb`` into its ECO folder, and ``make signoff-1.1`` went on from the final stage.
Its own failed logs are kept as ``3_round_oom.log`` and ``3_round_route_1_oom.log``. The final stage of each
then wrote the same ``6_final.odb``, ``6_final.def`` and ``6_final.v`` from those databases.

In the release run the ECO runs beside release 1.0's sign-off, own checks and views, not beside another route.
That arrangement has not run yet. In ``eco11-5`` the ECO's sign-off, own checks and views together held 29.6 GB
at their peak, in their first five minutes, and about 17 to 21 GB for the rest of the sign-off run (``free`` and
``ps`` sampled every 10 seconds). Release 1.0's part is of the same size, so beside the ECO's 25 GB route it
can exhaust the 47 GB as well.

.. list-table:: stage times, minutes (8 threads; ``eco11-3`` on 12-26, beside other runs)
   :header-rows: 1

   * - stage
     - ``eco11-3``
     - ``eco11-5``
     - ``eco11-6``
   * - patched synthesis
     - 7
     - 11.2
     - ``eco11-5``'s
   * - patch and its route
     - 36
     - 56.1
     - 55.8
   * - round 1
     - 49
     - killed after 59.4
     - 69.4
   * - round 2
     - 17
     - ``eco11-6``'s
     - 21.6
   * - final stage
     - not recorded
     - 8.3
     - 8.8

Sign-off and own checks
-----------------------

The sign-off run of ``signoff/rxe_eco.toml`` took 57 minutes on 8 jobs beside the own checks and the views
check. Every check passed but ``record``, as in ``eco11-2`` and ``eco11-3`` (29 passed, 4 not applicable:
antenna, rebuilt, levels, faults)::

    record: runs/signoff.csv has no row for rxe-eco: run once with --record, and commit it

All 7 own checks and the views check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco11-3``
     - ``eco11-5``
   * - setup slack at SS (sign-off)
     - +16.1 ps
     - +16.0 ps
   * - hold slack at FF, TT, SS
     - +5.0, +11.1, +21.2 ps
     - +5.0, +11.1, +21.2 ps
   * - clock-pin slew at TT, port skew
     - 56.6 ps, 17.7 ps
     - 56.6 ps, 17.7 ps
   * - insertion and skew at SS, at FF (own check)
     - 345.1 and 47.3 ps, not recorded
     - 345.0 and 47.2 ps, 251.3 and 40.5 ps
   * - clock slew (own check), SLVT share
     - not recorded
     - 109.2 ps against 320 ps, 10.8% of 88,074 logic cells
   * - IR drop, power
     - 2.45% at 116.7 mW
     - 2.45% at 116.7 mW
   * - frozen: added, removed, resized, moved, rerouted
     - 448, 189, 1, 0, 1,054
     - 447, 189, 1, 0, 1,051
   * - coverage, mutants
     - 99.8% and 99.7%; 30 of 30 and 19 of 20
     - 99.8% and 99.7%; 30 of 30 and 19 of 20
   * - views: port paths against flat timing
     - 44 within 0.38 ps
     - 44 within 0.38 ps

What was not run
----------------

Release 1.0 was not rebuilt in these runs. ``eco11-6`` ran no GDS, sign-off, own checks or views of its own, and
``eco11-5``'s rounds are ``eco11-6``'s databases, so ``eco11-5`` is not one uninterrupted make. Neither is a
release run, and release 1.1 is not signed off.
