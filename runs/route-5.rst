route-5: port buffers at their pins and two repair rounds after global route
=============================================================================

This run took ``make signoff SIGNOFF_FLAGS=--record`` (8 threads) from a clean checkout. It started at commit
d9f571a and was stopped in global route, since that commit still repaired once after global route
(``repair-1``); the checkout was brought to 89e5140 and ``make signoff`` started again, and the content stamps
reran the stages from timing repair on. The ECO stage's and the clock checks' sources were brought to 815ff5f and
e5ee8d7 before the run reached them. Synthesis, floorplan and global placement are therefore those of d9f571a,
whose sources of those stages equal the final ones, and every later stage ran on the sources of the final
flow. The run shared the machine with route-4's ECO trials and a CI run.

.. list-table:: flow figures at SS
   :header-rows: 1

   * - stage
     - route-4
     - route-5
   * - global placement, setup WNS (ps)
     - -12.6
     - -12.6 (same stage)
   * - port buffers more than 20 um from their pins
     - 384 of 1,162
     - 0
   * - detailed placement, setup WNS (ps); congestion estimate setup (ps)
     - +57.3; -39.5
     - +57.3; -41.8
   * - tree: balanced leaves on placement parasitics (ps)
     - 359.1 to 395.3
     - 359.1 to 395.3
   * - after the tree: setup / hold WNS (ps), hold cells
     - +10.2 / +3.3, 4,544
     - +10.1 / +3.3, 4,602
   * - global route: setup WNS before repair (ps)
     - -101.3
     - -152.3
   * - after repair round 1: setup / hold WNS (ps), slew misses
     - -339.9 / -21.4, 321
     - -210.9 / -6.7, 106
   * - after repair round 2
     - not run
     - -10.7 / +4.9, 0
   * - detailed route
     - 0 violations, 2 h 3 min, 1,222,687 um
     - 0 violations, 0 antenna violations, 1 h 54 min, 1,214,140 um
   * - routed and extracted: setup / hold WNS (ps), slew misses
     - -308.5 / -18.3, 569
     - -51.3 / -4.8, 254

The second repair round did what the trial showed: the stage ended at -10.7 ps on one endpoint instead of
-339.9 ps, with no slew miss on the global route's wires. After detailed routing and extraction the worst setup
paths end at ``u_request.picked_id`` (-51.3 ps) and at clock-gate enables of ``u_writeback`` (-22.7 ps), and the
worst slew, 424 ps against 320 ps, is at ``bank[1].u_bank.merge_data[1][136]``, with the SE pins of the tag
array's clock gates behind it. The global route's parasitics do not foresee these; they were not traced further.

Routed ECO
----------

::

    flow: routed, extracted: setup WNS -51.3 ps, TNS -386.0 ps, hold WNS -4.8 ps (-4.8 ps with scan_en free), 254 slew and 0 cap misses
    flow: after repair_design: setup WNS -22.7 ps, TNS -264.1 ps, hold WNS -4.8 ps (-4.8 ps with scan_en free), 62 slew and 0 cap misses
    flow: after setup repair: setup WNS 2.0 ps, TNS 0.0 ps, hold WNS -4.8 ps (-4.8 ps with scan_en free), 62 slew and 0 cap misses
    flow: after hold repair: setup WNS 2.0 ps, TNS 0.0 ps, hold WNS 5.0 ps (5.0 ps with scan_en free), 62 slew and 0 cap misses
    flow: the repair added 309 cells
    flow: rerouting 688 nets

The repair on extracted parasitics meets setup and hold at all three corners before its reroute, with 62 slew
misses that ``repair_design`` left. Its first detailed-route attempt stopped after pin access and four minutes of
routing::

    [ERROR DRT-1231] Pin u_tag_array.hold_bits\[88\]$_SDFF_PP0_/SE does not have access point

That is the fourth such stop on an SE pin of a net that kept its wires (``route-4`` had three). The run's second
attempt, with that flop's nets cleared, was stopped during pin access to free the machine for the views check
and CI, since the full route that would follow it takes about as long as detailed routing and could not end
before landing. This run has no final layout. The ECO stage now routes in full after
a first stop.
