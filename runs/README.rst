Runs
====

Each row is one run of the flow on the full-size ``rxe``. Setup figures are at the slow corner with 5% OCV and 35 ps
uncertainty. Before the clock tree the clock is ideal and the wires are estimated from placement (``place``) or
from the global route (``groute``). The records below the table give the cause and fix of each run that decided
something.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - core (um)
   * - ``place-1``
     - first trial netlist, 32 entries
     - detailed placement, global route estimate
     - -167.6 place, -513.0 groute
     - -18,315 place, -1,118,134 groute
     - not run
     - 0
     - not run
     - 84,233 after synthesis
     - 240.3 x 192.2
   * - ``place-2``
     - bank inputs partly registered, 32 entries (the flow's default, see ``place-5``)
     - detailed placement
     - +1.0 place
     - 0
     - -15.1 (ideal clock)
     - not measured (global route still iterating after 50 minutes)
     - not run
     - 89,942 after synthesis
     - 243.0 x 194.4
   * - ``place-3``
     - every bank macro input registered, 32 entries
     - detailed placement
     - -104.1 global placement, -0.8 place
     - -0.8 place
     - -15.7 (ideal clock)
     - not measured (its global route was stopped unfinished)
     - not run
     - 89,867 after synthesis, 93,497 placed logic cells
     - 243.0 x 194.4
   * - ``place-4``
     - as ``place-3``, routability-driven placement, 32 entries
     - detailed placement, global route estimate (5 rounds)
     - -10.2 place, -217.6 groute
     - -575 place, -226,887 groute
     - -15.6 (ideal clock)
     - 525 after 5 rounds
     - not run
     - 89,867 after synthesis
     - 243.0 x 194.4
   * - ``place-5``
     - registered lookup compares, 24 entries
     - detailed placement, global route estimate (5 rounds)
     - +16.5 place, -158.0 groute
     - 0 place, -1,630 groute
     - not run
     - 245 after 5 rounds
     - not run
     - 78,541 after synthesis
     - 234.9 x 187.9
   * - ``route-1``
     - commit 8fa25dd, 24 entries, ``sr_ready`` at the last gate
     - GDS and a whole sign-off run
     - +75.2 place, -73.9 groute, -49.0 extracted in the flow, -28.9 sign-off
     - -665 extracted in the flow
     - -30.9 (sign-off, FF, scan-in pins)
     - 0
     - 0 router markers, sign-off drc passed
     - 79,575 after synthesis, 98,105 logic cells routed
     - 234.9 x 187.9

   * - ``route-2``
     - commit 5084ec4, own ``clk`` tree with cloned clock gates
     - GDS and a whole sign-off run
     - +75.2 place, -41.3 groute, -54.2 extracted in the flow, -49.3 sign-off
     - -570 extracted in the flow
     - -34.0 (sign-off, FF)
     - 0
     - 0 router markers, sign-off drc passed
     - 79,561 after synthesis
     - 234.9 x 187.9

   * - ``route-3``
     - commit ad14c07, new grid, tree held to 20 um groups
     - GDS and a whole sign-off run (recorded)
     - +53.3 place, -79.0 groute, -66.3 extracted in the flow, -66.3 sign-off
     - -1,607 extracted in the flow
     - -31.8 (sign-off, FF)
     - 0
     - 0 router markers, sign-off drc passed
     - 79,561 after synthesis, 91,638 logic cells routed
     - 234.9 x 187.9
   * - ``route-4``
     - commit 9ae38bb, tree of ``cts-3``, hold at three corners
     - detailed route; final layout without the ECO judged in part (its ECO route stopped twice on DRT-1231)
     - +57.3 place, -101.3 groute, -339.9 groute after repair, -308.5 sign-off without the ECO
     - -2,328 groute after repair
     - -18.3 (sign-off without the ECO, FF)
     - 0
     - 0 router violations, sign-off lvs passed, drc unfinished
     - 79,561 after synthesis, 90,125 logic cells routed
     - 234.9 x 187.9
   * - ``route-5``
     - final flow: port buffers at their pins, two repair rounds after global route
     - routed ECO (its detailed route stopped on DRT-1231; the retry was stopped unfinished)
     - +57.3 place, -152.3 groute, -10.7 groute after two rounds, -51.3 extracted, +2.0 after the ECO's repair
     - -10.7 groute after repair, -386.0 extracted
     - -4.8 extracted, +5.0 after the ECO's repair
     - 0
     - 0 router violations, 0 antenna violations
     - 79,561 after synthesis
     - 234.9 x 187.9
   * - ``route-6``
     - commit 36444f8 from ``route-5``'s detailed route: pad trim and split-wire fix in the ECO
     - GDS and a whole sign-off run (recorded, ``SIGNOFF FAIL``)
     - -51.3 extracted, +2.4 after the ECO's repair, -40.5 extracted in the flow, -57.1 sign-off
     - -295.8 extracted in the flow
     - -6.2 (sign-off, FF)
     - 0
     - 0 router markers; sign-off routing 67 spacing misses, drc 2 markers, lvs passed
     - 79,561 after synthesis, 91,185 logic cells routed
     - 234.9 x 187.9
   * - ``route-7``
     - commit b7fee10 from ``route-5``'s detailed route: two ECO rounds, wide-wire spacing kept, a slow clock leaf
       split
     - GDS and a whole sign-off run (recorded, ``SIGNOFF FAIL``)
     - -51.3 extracted, -44.9 after ECO round 1, -35.3 extracted in the flow after round 2, -27.0 sign-off
     - -238.9 extracted in the flow
     - +1.0 (sign-off, FF; met at every corner)
     - 0
     - 0 router markers; sign-off routing and lvs passed, drc 3 markers
     - 79,561 after synthesis, 91,485 logic cells routed
     - 234.9 x 187.9
   * - ``route-8``
     - commits 5951470 to detailed routing, then e9ffbf5 (equal sources through detailed routing), from a clean
       checkout: three ECO rounds with the slew split
     - GDS and a whole sign-off run (recorded, ``SIGNOFF FAIL``)
     - -28.0 extracted, -58.1 after ECO round 1, -49.0 after round 2, +16.2 after round 3 (flow and sign-off)
     - 0 after round 3
     - +5.0 (sign-off, FF; met at every corner)
     - 0
     - 0 router markers; sign-off routing and lvs passed, drc 1 marker
     - 79,561 after synthesis, 91,450 logic cells routed
     - 234.9 x 187.9
   * - ``route-9``
     - commit 47e52ce from a clean checkout, moved to b007a6d (pending list and documents only) before sign-off:
       V1 spacing table, slew split first, scan chains in clock-leaf order
     - GDS and a whole sign-off run (recorded, ``SIGNOFF PASS``), release 1.0
     - -26.6 extracted, -44.3 after ECO round 1, +13.2 after round 2, +15.2 after round 3 (flow and sign-off)
     - 0 after round 3
     - +5.0 (sign-off, FF; met at every corner)
     - 0
     - 0 router markers; sign-off routing, drc and lvs passed
     - 79,561 after synthesis, 87,816 logic cells routed
     - 234.9 x 187.9
   * - ``eco11-1``
     - release 1.1 patches of commit e8cccae, trials by hand on ``route-9``'s final layout
     - patch and its route, first round's repair (stopped)
     - -14.3 extracted after the patch's route, +15.1 after the first round's repair (not routed)
     - -14.3 extracted
     - -2.0 extracted, +5.0 after repair
     - 0
     - 0 router markers, 0 antenna violations
     - 79,228 after the patched synthesis; 437 added, 189 removed
     - 234.9 x 187.9 (frozen)
   * - ``eco11-2``
     - release 1.1 through ``make eco-gds`` from commit debe0cc on ``route-9``'s final layout
     - GDS, a whole sign-off run of the ECO's configuration, own checks and views
     - -13.6 extracted after the patch's route, +15.8 after round 1 (flow), +15.3 (sign-off)
     - 0 after round 1
     - +5.0 (sign-off, FF; met at every corner)
     - 0
     - 0 router markers; sign-off routing, drc and lvs passed
     - 88,076 logic cells routed; 449 added, 189 removed, 1 resized
     - 234.9 x 187.9 (frozen)
   * - ``eco11-3``
     - release 1.1 through ``make signoff-1.1`` from commit 62a7f41 on a copy of ``route-9``'s build
     - GDS, the ECO's sign-off run, own checks and views, all from make
     - -13.5 extracted after the patch's route, +16.1 after round 1 (flow), +16.1 (sign-off)
     - 0 after round 1
     - +5.0 (sign-off, FF; met at every corner)
     - 0
     - 0 router markers; sign-off routing, drc and lvs passed
     - 448 added, 189 removed, 1 resized
     - 234.9 x 187.9 (frozen)
   * - ``eco11-4``
     - the release run of 1.1 from a clean clone of commit 976d3ae into an empty build folder
     - release 1.0's detailed route (stopped after 2 hours 35 minutes, at 1.5 times the rebuild's stage times)
     - -6.2 after the global route's repair, as ``route-9``
     - -9.0 after the global route's repair
     - +1.0 after the global route's repair
     - 0
     - 60,493 in detailed routing's iteration 0, as the rebuild of ``rxe-1.0``
     - 79,561 after synthesis
     - 234.9 x 187.9
   * - ``eco11-5``
     - release 1.1 through ``make signoff-1.1`` from commit 976d3ae on a copy of the rebuild of ``rxe-1.0``
     - GDS, the ECO's sign-off run, own checks and views (rounds taken from ``eco11-6`` after an out-of-memory kill)
     - -13.7 extracted after the patch's route, +16.1 after round 1 (flow), +16.0 (sign-off)
     - 0 after round 1
     - +5.0 (sign-off, FF; met at every corner)
     - 0
     - 0 router markers; sign-off routing, drc and lvs passed
     - 447 added, 189 removed, 1 resized
     - 234.9 x 187.9 (frozen)
   * - ``eco11-6``
     - the ECO stages of commit 976d3ae again by hand, beside ``eco11-5``
     - the ECO's final database; the patch's routed database equal to ``eco11-5``'s byte for byte
     - -13.7 extracted after the patch's route, +16.1 after round 1 (flow)
     - 0 after round 1
     - +5.0 after round 1 (flow)
     - 0
     - 0 router markers, 0 antenna violations
     - 447 added, 189 removed, 1 resized
     - 234.9 x 187.9 (frozen)
   * - ``route-10``
     - release 1.1 by the flow, the first repair (release 1.0 with the SNOOP_DATA patches and the first hand-off
       and register-port repairs)
     - repair after the tree (stopped at the global route for the two-bank rate miss)
     - +30.1 place, +5.7 after the tree
     - 0
     - +3.9 after the tree
     - not run
     - not run
     - 79,175 after synthesis
     - 234.9 x 187.9
   * - ``route-11``
     - release 1.1 by the flow, the final repair (commit 7b6682f's patched copy), two timing rounds, then the
       closing stage (third form, commit 5ae5ba4) and the final stage by ``make release-gds``
     - GDS and a whole sign-off run (recorded, ``SIGNOFF PASS``), release 1.1; the third round stopped with
       RSZ-0074
     - +29.0 place, -26.2 after the global route's repair, -55.6 after round 2, +6.0 final (flow), +6.5 (sign-off)
     - -369.1 after round 2, 0 final (flow)
     - +0.1 final (flow), +0.08 (sign-off, at FF)
     - 0
     - 0 router markers, 0 antenna violations after every route; sign-off ``drc`` and ``lvs`` pass
     - 79,204 after synthesis
     - 234.9 x 187.9
   * - ``route-12``
     - release 1.1 from a clean checkout of 5113534 (flow to round 2), then the closing stage and the last stage
       (second form, commit b759846) and the final stage by ``make release-gds``
     - GDS and a whole sign-off run (recorded, ``SIGNOFF PASS``), release 1.1
     - +29.0 place, -1.1 after the global route's repair, -117.7 after round 2, -33.7 after the closing stage,
       +12.1 final (flow and sign-off)
     - -1,079.6 after round 2, 0 final
     - +2.5 final (flow), +2.5 (sign-off, at FF)
     - 0
     - 0 router markers, 0 antenna violations after every route; sign-off ``drc`` and ``lvs`` pass
     - 79,204 after synthesis, 88,617 logic cells routed
     - 234.9 x 187.9

   * - ``route-13``
     - release 1.1, one ``make signoff`` from a clean checkout of 90f9990 into an empty build folder
     - GDS and a whole sign-off run (recorded, ``SIGNOFF PASS``), release 1.1's release run; every database equal
       to ``route-12``'s
     - +29.0 place, -1.1 after the global route's repair, -117.7 after round 2, -33.7 after the closing stage,
       +12.1 final (flow and sign-off)
     - -1,079.6 after round 2, 0 final
     - +2.5 final (flow), +2.5 (sign-off, at FF)
     - 0
     - 0 router markers, 0 antenna violations after every route; sign-off ``drc`` and ``lvs`` pass
     - 79,204 after synthesis, 88,617 logic cells routed
     - 234.9 x 187.9

Records
-------

- ``place-1.rst``: first trial netlist
- ``place-2.rst``: bank inputs partly registered
- ``place-3.rst``: registered bank inputs
- ``place-4.rst``: routability-driven placement
- ``place-5.rst``: 24 entries and the registered lookup compares
- ``cts-1.rst``: first clock trees
- ``route-1.rst``: first full pass to GDS and sign-off
- ``cts-2.rst``: own ``clk`` tree with cloned clock gates
- ``route-2.rst``: own ``clk`` tree, first routed pass
- ``route-3.rst``: new grid, tree held to 20 um groups
- ``place-6.rst``: tag and snoop registers held to the middle column, rejected
- ``cts-3.rst``: wide trunk, five levels, leaves balanced by delay
- ``mutant-1.rst``: equivalence proof of the surviving mutant
- ``route-4.rst``: the tree of ``cts-3``, hold at three corners, the routed ECO in the chain
- ``place-7.rst``: port buffers beside their pins
- ``repair-1.rst``: a second repair round after global route
- ``route-5.rst``: port buffers at their pins, two repair rounds, the routed ECO
- ``cts-4.rst``: where the routed insertion goes, and a pad trim on extracted wires
- ``eco-1.rst``: the ECO's detailed route and DRT-1231
- ``route-6.rst``: the pad trim and the split-wire fix in the ECO, first whole sign-off of the current flow
- ``eco-2.rst``: the wide-wire spacing in the ECO route, a slow clock leaf, the repair's parasitics
- ``route-7.rst``: two ECO rounds, first run with routing, clocks, hold and insertion passing
- ``eco-3.rst``: routed slew, repair margins and the V1 corner spacing
- ``route-8.rst``: first whole run from a clean checkout, three ECO rounds, setup and hold met
- ``drc-1.rst``: the router's whole-die check on ``route-8``'s final layout, markers that follow the grid
- ``scan-1.rst``: scan chains in clock-leaf order after the tree (T5)
- ``route-9.rst``: the first run to ``SIGNOFF PASS``, release 1.0
- ``eco11-1.rst``: first trials of the release 1.1 patch, the clock leaf by slew and the copied reset gate
- ``eco11-2.rst``: release 1.1 through ``make`` on ``route-9``'s final layout, every sign-off check but ``record``
- ``eco11-3.rst``: release 1.1 through ``make signoff-1.1``, and the net order that made the patch's route change
- ``eco11-4.rst``: the release run of 1.1, stopped in release 1.0's detailed route, which it rebuilt exactly so far
- ``eco11-5.rst``: the ECO of commit 976d3ae twice (``eco11-5`` and ``eco11-6``), equal byte for byte, its
  sign-off, and the memory of two routes side by side
- ``rate-1.rst``: store rates of release 1.1 before and after the hand-off repairs, against answer and grant latency
- ``route-10.rst``: release 1.1's first run of the flow, stopped at the global route for an RTL miss
- ``route-11.rst``: release 1.1's run of the flow on the final repair, its timing rounds, its closing stage and
  the first ``SIGNOFF PASS`` of release 1.1
- ``route-12.rst``: release 1.1 from a clean checkout, which parts from ``route-11`` at the global route, and the
  last repairs after the closing stage
- ``mutant-2.rst``: equivalence proof of release 1.1's surviving request synchronizer mutant
- ``route-13.rst``: release 1.1's release run, one ``make signoff`` of one commit, equal to ``route-12``
