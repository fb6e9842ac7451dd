scan-1: scan chains in clock-leaf order after the tree
======================================================

The design review's T5: the chains are stitched at global placement, before the tree, by position alone, so
chain neighbours often hang on different clock leaves, and the hold repair pays for each such hop at the fast
corner. On ``route-8``'s final layout, ``scripts/hold_cells.tcl`` counts 6,410 hold cells (654.0 um\ :sup:`2`),
of which 4,047 (413.0 um\ :sup:`2`) delay scan-in paths only. The repair after the tree had already added 2,549
of those. The script runs as ``HOLD_DB=FILE.odb openroad -no_init -exit scripts/hold_cells.tcl``.

Trials
------

Each trial took ``route-8``'s tree (``4_1_cts.odb``, commit 5951470) into a scratch folder, ran the new stage
``flow/4_1_scan_reorder.tcl`` on 2 threads (about 25 s), and then the repair after the tree,
``flow/4_2_repair.tcl``, on 4 threads. The stage keeps each chain's flops, its ends and its synchronizer pairs,
and only changes the order. Chain 7, on ``reg_clk``, keeps its order.

.. list-table::
   :header-rows: 1

   * - order on ``clk``
     - hops between leaves
     - SI wires (centre to centre)
     - hold cells after the tree (scan-in only)
     - setup, hold after the tree
   * - ``route-8``, position only
     - 10,750
     - 30.0 mm
     - 4,639 (2,549)
     - +10.1 ps, +3.3 ps
   * - leaves in a snake over the chain's columns
     - 1,337
     - 52.3 mm
     - 2,286 (228)
     - +13.2 ps, +3.8 ps
   * - next leaf by the nearest flop (the stage as committed)
     - 1,337
     - 46.7 mm
     - 2,357 (290)
     - +9.6 ps, +3.5 ps

The chains on ``clk`` hang on 1,097 leaves, 140 to 231 per chain. Each chain now passes each of its leaves once,
apart from one synchronizer pair whose stages sit on two leaves. The order by the nearest flop was kept for its
shorter SI wires (6.6 mm less than the snake). Both orders took the scan-in hold cells after the tree from 2,549
to under 300. The cells that delay other paths stayed at about 2,060 to 2,090. Setup and hold after the tree
moved by 3 ps or less.

The stage also removes the repair buffers left driving nothing once their SI load moved: 10 on ``route-8``'s
tree.

What the trials do not show
---------------------------

They stop at the repair after the tree: the global route, detailed route and the ECO rounds that follow, and the
hold cells that those add, were not run on the new order here. The whole run that first carries the stage records
them.
