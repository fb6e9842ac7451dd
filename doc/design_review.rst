Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the budgets. Each
finding below is a case that failed, with the fix that the specification now
holds and the test or run that covers it. Findings R1 to R15 were made against
the plan. S1 to S6 were made when the engine rules and neighbour rules added to
the plan were reviewed the same way. M1 to M3 are counterexamples that the
protocol models found while they were written. T1 to T8 were made when the
clock plan was changed to the project's own tree with cloned clock gates. E1
to E7 were made when the plan of release 1.1, the SNOOP_DATA counter as an ECO
on release 1.0's layout, was reviewed the same way from the requirements and
the plan alone. That ECO is no longer the release's layout (Plan, The SNOOP_DATA
ECO), and its rows keep the runs of the ECO. F1 to F3 were made the same way
when release 1.1 became a run of the flow with three repairs. A finding stays open until its cover exists and passes, or is
listed as a miss.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 33 24

   * - id
     - case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A snoop finds an entry pending while its first request waits behind
       ``rq_ready`` low, and queues a second one. Both are granted, and the
       late grant marks the entry's next line owned.
     - high
     - A request-needed bit per entry, picked round robin, so an entry has one
       request queued or live at most. A snoop of a pending entry sets the
       bit and holds it until its response is accepted. The home drops this
       port's requests for a snooped line and keeps request and response
       order (home rules 1 and 2). An entry frees only with no live request.
     - message model; ``test=snoop_race``
   * - R2
     - A snoop reads a granted entry with count zero in the cycle in which its
       first writeback beat is loaded, answers with data and frees it, while
       the writeback goes on.
     - high
     - The commit is a state change of the entry, applied after the snoop in
       the same update cycle and refused when a snoop hits. Only a committed
       line is offered on ``wb_``, and a refused line is dropped.
     - pipeline model; ``test=snoop_race``
   * - R3
     - A lookahead link and a snoop reach a granted entry with count zero in
       one cycle. The snoop frees the entry, and the linked store later
       merges into a free or reallocated entry.
     - high
     - One update cycle per entry, in the order grant, link, snoop, commit,
       so the snoop sees the link's count.
     - pipeline model; ``test=snoop_race``
   * - R4
     - Two stores to an owned line share one pin. The first write releases
       it, the device cache loses the line, and the second store is written
       without ownership.
     - high
     - A lookup waits for an earlier lookup of the same line. After an owned
       answer it sends its own query, so every pin is released by exactly one
       pinned write. The device cache counts pins per line.
     - message model; ``test=pinned_lines``
   * - R5
     - The mask macro holds stale bits after power-up, a reset or an earlier
       line in the same entry. Masked writes only set bits, so ``wb_mask``
       shows bytes that no store wrote.
     - high
     - A bytes-held bit per entry and beat in flops in each bank, cleared at
       reset, when a snoop's data read takes the line and when the entry
       frees after its writeback. The first merge into a clear beat writes
       the whole mask row without a read.
     - ``test=byte_masks``, also on the netlists from random memory contents
   * - R6
     - Repeated store lines to one pending line land in one single-port bank.
       Each merge after the first needs four port cycles for a line that
       arrives every two.
     - medium
     - The head's line register coalesces consecutive lines of one entry, and
       clear beats skip the read. The rate of stores that return to one bank
       is specified.
     - ``test=workload`` (``store_lines_per_kcycle``);
       ``test=repeated_line``
   * - R7
     - The ``sr_`` stage holds a response behind ``sr_ready`` low when
       ``rst_n`` is asserted. Its clock gate stays shut, and the stale response
       is still offered after reset.
     - medium
     - Every clock gate is forced open while its domain is in reset, and the
       minimum reset length allows for it.
     - ``test=reset_main`` with every ready held low; the four-state reset
       simulation
   * - R8
     - A writeback stalls after its first beat for 200 cycles. A snoop of that
       line waits for the last beat, and later waiting responses fill the
       queue and stop unrelated snoops.
     - medium
     - A response that waits for a writeback holds a slot of its own, so
       responses to other lines still meet the 5-cycle bound during the
       stall.
     - ``test=writeback_stall``
   * - R9
     - With ``POT_ENTRIES`` = 24, a grant with index 24 to 31 reads an unknown
       value, and synthesis may fold it onto a real entry.
     - medium
     - The grant index is checked against ``POT_ENTRIES``, and an index out of
       range sets a sticky error.
     - ``test=errors``, which sends grants with indices 24 to 31 at the
       default ``POT_ENTRIES`` of 24
   * - R10
     - The stock platform settings bar SDF* and ICG* cells, so no scan flop or
       clock gate is ever mapped.
     - low
     - The flow lifts the bar for these two uses.
     - CI floorplan and scan check (scan flops and clock gates counted)
   * - R11
     - Two store-queue columns and the bank tiles leave the tag array a middle
       column too small for it, and the first outline left 0.126 um\ :sup:`2`
       a cell.
     - high
     - The core is sized from the cell and macro area counted in each
       synthesis (the plan, Floorplan). The tag array takes the full height
       of the middle column, the register port moves south of the banks, and
       every region is held to about 70% cell density.
     - first placement run record; CI floorplan check (utilization). A
       region holding the tag and snoop registers alone pushed their
       compare logic out of it and lost 498 ps at global placement
       (``runs/place-6.rst``), and no region with the compare logic was
       tried. The snoop match stage, which the spread lengthens, met setup
       after three ECO rounds on ``route-8`` and ``route-9`` (sign-off
       slack, closed by ``route-9``)
   * - R12
     - About 600 wires from bank 1 must cross bank 0's macro on M6, which has
       about 550 usable tracks there before straps and the clock trunk.
     - high
     - Each pair of data macros faces a shared north-south channel, a channel
       of at least 15 um runs between the bank rows, the head bus is shared
       and bank outputs are muxed in the channels. The M6 tracks left after
       the straps are counted.
     - global-route congestion map
   * - R13
     - Under an own trunk the gated branches are not balanced (84 ps of skew
       with 72 gates on this kit), and a trunk of about 170 um adds 60 to
       90 ps ahead of a tree of about 300 ps.
     - medium
     - Budgets of about 90 ps for the trunk and 240 ps for the tree. The
       first tree run decides between per-entry gates under the stock tree
       and coarser gates under the trunk.
     - clock tree run record (insertion and skew script): run ``cts-1``
       kept per-entry gates under the stock tree; run ``route-1`` measured
       565 ps and 192 ps at the slow corner, both over; run ``cts-2``
       replaced the stock tree by the project's own (see T1 to T8); run
       ``route-4`` built the wide trunk balanced by delay (``cts-3``) and
       measured 376.7 ps and 64.8 ps routed at SS; run ``route-6`` trimmed the
       pads on extracted wires (``cts-4``) and measured 357.2 ps and 55.9 ps;
       run ``route-7`` trimmed them in two ECO rounds and measured 343.1 ps
       and 42.4 ps, both within the limits (closed); run ``route-8``, from a
       clean checkout with three rounds, measured 346.4 ps and 52.3 ps
   * - R14
     - With a quarter of snoops hitting granted lines, ``sr_`` needs 1.25
       beats a cycle at one snoop a cycle.
     - medium
     - One snoop a cycle is specified for responses without data, and the
       figure is measured over such a window.
     - ``test=workload`` (``snoops_per_kcycle``)
   * - R15
     - About 2,500 macro inputs need 50 ps of hold at every corner, about five
       buffers a pin with the stock cell set.
     - medium
     - Hold is fixed with the kit's delay cells, freed from the platform's
       bar, and the count is tracked from the first tree.
     - clock tree run record (hold buffers at macro inputs): 1,428 after
       the tree, and 2,866 cells in front of 1,767 pins on the routed
       block (run ``route-1``); none after the tree in ``route-4``, whose
       SRAMs clock at the leaf level
   * - S1
     - A snoop finds no entry, or a granted or writing-back one, and the
       line's new request leaves before the snoop's response. The home drops
       it, and the entry waits for a grant that never comes.
     - high
     - Engine rule A. Requests for a snooped line are held until the
       response's last beat is accepted, whatever the entry's state was, and
       an entry allocated meanwhile is held too.
     - message model; ``test=snoop_race``
   * - S2
     - A link and a merge reach a granted entry after its writeback read has
       begun, and the commit then writes a copy without the new store.
     - high
     - Engine rule C. Any link, merge or snoop on the entry invalidates the
       staged copy until commit, and an invalid copy is refused and read
       again once the count is zero.
     - pipeline model; ``test=writeback_stall``; ``test=repeated_line``
   * - S3
     - The home presents a snoop of a line while its earlier grant of that
       line waits on ``gt_``, and the snoop reaches the tags first and finds
       the entry pending.
     - high
     - Home rule 3, and equal paths from ``gt_`` and ``sn_`` to the tags (one
       input flop each), so a grant and a snoop accepted in one cycle meet in
       one update cycle, grant first.
     - message model; ``test=grant_snoop``
   * - S4
     - Pinned store lines fill every way of a set in the device cache, and a
       granted writeback to that set waits for a pin release that waits
       behind it on ``wb_``.
     - high
     - Device-cache rule 6. One unpinned way per set is kept free, and an owned
       answer that would pin the last one is delayed.
     - ``test=pinned_lines`` alone, because neither model holds cache
       capacity
   * - S5
     - A request is accepted on ``rq_`` in the cycle in which the snoop
       response's last beat is accepted. The home drops it and the engine
       takes it as live.
     - high
     - Home rule 1 counts that cycle as outstanding, and engine rule B treats
       such a request as dropped and sends it again.
     - message model; ``test=snoop_race``
   * - S6
     - After a main reset a grant sent before it arrives and names an entry
       that has been allocated to a new line.
     - high
     - Reset rule 7. ``rst_n`` is held until the home has discarded this
       port's requests, grants and snoops in flight, and the device cache has
       released its pins.
     - ``test=reset_main``, with neighbours that keep running through the
       reset
   * - M1
     - The home keeps a request for a line that it received before it snoops
       the line. The snoop finds the entry pending and sets request-needed,
       so the entry sends a second request while the first is still live.
     - high
     - Home rule 1 in its strong form. When the snoop is accepted, the home
       drops every request of this port for the line that it has not
       granted.
     - message model fault run ``messages_no_home_rule_1_held``;
       ``test=snoop_race``
   * - M2
     - A granted entry is snooped before its first merge, and the response
       returns the mask macro's stale rows as bytes held, so the home
       receives bytes that no store wrote.
     - high
     - ``sr_mask`` and ``wb_mask`` are the mask rows gated by each beat's
       bytes-held bit, so a beat without a merge shows a zero mask.
     - pipeline model fault run ``pipeline_no_response_mask``;
       ``test=byte_masks``
   * - M3
     - A miss answer allocates an entry for a line in the cycle in which a
       snoop of that line is matched. The match does not see the new tag,
       and an allocation compared only with the queued responses misses the
       snoop, so the entry's request leaves inside the snoop's window and the
       home drops it while the engine takes it as live.
     - high
     - Engine rule A. At allocation the line is compared with the snoop in
       its match stage as well as with every response still outstanding.
     - pipeline model fault run ``pipeline_no_allocation_sees_match``;
       ``test=snoop_race``
   * - T1
     - The trunk of three repeaters over 200 um of thin M5 takes about 150
       ps of the 350 ps, and the tree below it puts the earliest register
       at 271 ps and the latest at 408 ps on placement parasitics.
     - high
     - One ``BUFx24`` drives the whole trunk, and the trunk and the nets of
       the two levels below the root take a 0.16 um (M6, M7) and 0.12 um
       (M5) rule with double spacing. On all four upper levels the global
       router dropped the rule to clear overflow, so it is kept to six nets.
       The budget is derived in the plan (Clocks).
     - own insertion and skew check on the routed layouts of runs
       ``route-4`` (376.7 ps at SS), ``route-6`` (357.2 ps at SS, after the
       ECO's pad trim, ``runs/cts-4.rst``), ``route-7`` (343.1 ps at SS,
       after two ECO rounds) and ``route-8`` (346.4 ps at SS, from a clean
       checkout), against 350: closed by ``route-7``. The kit's
       extraction rules give the wide rule the thin wire's resistance, so its
       width is not credited
   * - T2
     - The tree balances its branches by count, not by delay. The registers
       by the pin clock latest because the root stands 200 um away at the
       centroid, level-1 buffers drive 40 to 107 fF, and gates drive 1 to
       40 registers.
     - high
     - Leaves are balanced by measured delay: each round pads every subtree
       by the buffer delays that all of its leaves lack against the latest
       leaf. Leaf spread on placement parasitics fell from 62 to 36 ps.
       Small clones are not merged, since the 20 um span keeps them apart.
     - own insertion and skew check: skew 42.4 ps at SS and 39.3 ps at FF on
       the routed layout of run ``route-7`` (``route-6``: 55.9 and 48.2 ps,
       ``route-8``: 52.3 and 49.3 ps), within 80 ps. Balancing on
       placement estimates put padded leaves up to 20 ps past the latest
       unpadded one once routed; the ECO now takes those pads out on the
       extracted wires (``runs/cts-4.rst``)
   * - T3
     - The link input registers clock latest, so inputs miss hold at FF
       (``st_addr`` into ``u_store_in``) and port skew misses.
     - high
     - No tap of its own: with the leaves balanced, the port registers
       clock within the leaf spread of the mean. Hold is now also repaired
       at TT after the tree, after global route and on routed parasitics.
     - sign-off slack and clocks (port skew): runs ``route-4``, ``route-7``
       and ``route-8`` (port skew 20.7 ps at SS, hold met at every corner)
   * - T4
     - A gate's clock pin is one stage ahead of its registers, and the
       enables of the cloned gates lose up to 157 ps of setup to tree skew.
       The reset now reaches 960 enable pins.
     - high
     - The enables are repaired by the timing repair like any path
       (``u_snoop.u_output_data_gate`` missed by 36 ps at global route of
       ``route-4``); duplicating the enable's last register for each group
       of clones was not done. In run ``route-7`` the 12 setup misses (-27.0
       ps at SS) were such enables: ``sr_ready`` into clones of
       ``u_snoop.u_output_data_gate``, whose clock pins arrive 80 ps before
       the port budget's reference register. In run ``route-8`` three ECO
       rounds met setup at every endpoint (+16.2 ps at SS), these enables
       included, with no change of their own.
     - sign-off slack: runs ``route-4``, ``route-7`` and ``route-8`` (closed
       by ``route-8``)
   * - T5
     - Chains are stitched before the tree by position, so chain neighbours
       often sit under different branches, and each such hop needs about
       100 ps of hold delay at FF.
     - medium
     - After the tree, the stage ``4_1_scan_reorder`` takes each chain
       leaf by leaf and keeps its flops, ends and synchronizer pairs. On
       ``route-8``'s tree the hops between leaves fell from 10,750 to
       1,337, and the repair after the tree added 290 scan-in hold cells
       instead of 2,549 (``runs/scan-1.rst``). On the final layout of
       ``route-9`` 491 of 2,859 hold cells delay scan-in paths only,
       against 4,047 of 6,410 on ``route-8``.
     - trials on ``route-8``'s tree (``scan-1``); sign-off slack (hold,
       FF): runs ``route-4`` and ``route-9`` (closed by ``route-9``)
   * - T6
     - A level-1 buffer that drives 18 ``ICGx8DC`` clock pins (about 120
       fF) has about 80 ps of transition at SS.
     - medium
     - Five quartering levels leave about four leaves under each lowest
       node (30 fF and 28 ps of slew at SS on placement parasitics).
     - sign-off clocks passes on the routed layouts of runs ``route-4``,
       ``route-7`` (52.7 ps at TT against 60) and ``route-8`` (53.1 ps).
       ``route-6`` had 11 register pins at 66.0 ps behind one gate, which the
       ECO now splits (``runs/eco-2.rst``). The own clock-slew check gives
       107.3 ps worst on ``route-7`` and 87.3 ps on ``route-8``, against 320
       ps
   * - T7
     - 960 ``ICGx8DC`` gates load the tree with 5.7 pF of clock pins, about
       2.3 mW more than the 131 original gates, and most clones drive ten
       registers or fewer.
     - medium
     - Gates of 12 registers or fewer are ``ICGx4DC`` (509 of 940 in
       ``route-4``). The balancing adds about 1,000 ``BUFx2`` delay buffers.
     - sign-off power: run ``route-4``
   * - T8
     - Clock routing on M5 to M7 meets the wider M6 and M7 straps in the
       store-queue band, and every clock pin climbs to M5.
     - medium
     - Global route and detailed route of runs ``route-3`` and ``route-4``
       on the grid.
     - runs ``route-3`` and ``route-4`` (overflow, markers)
   * - E1
     - A leaf that release 1.0 left at 60 to 64 ps of clock-pin slew at SS
       takes four new flops and their wire, and goes over the limit. The plan
       allows no buffer to be added, so nothing could then mend it.
     - high
     - Each new flop takes, of the six nearest leaves that can still take
       one, the leaf with the lowest clock-pin slew on release 1.0's extracted
       parasitics, and a leaf takes two new flops at most. Insertion, skew
       and clock slew are measured again on the ECO's layout.
     - run ``eco11-2``: leaves chosen at 25.7 ps or less, sign-off
       ``clocks`` passes (56.6 ps at TT), own checks give 344.8 ps and
       47.0 ps at SS and 109.3 ps of clock slew. The release run of 1.1
       measures them again
   * - E2
     - Placed at the mean of all its nets, the event flop lands between the
       ``sr_`` output stage and the register band, 60 to 100 um from the
       ``sr_ready`` pin, so the pin's input budget carries the long wire.
     - medium
     - A new register is placed by the nets into it alone, so the event flop
       stands beside the ``sr_`` output stage and its output crosses to the
       counter from flop to flop.
     - run ``eco11-2``: the event flop stands at (97.7, 52.7) um, 18 um
       from the output stage's ``sr_valid`` flop at (115.5, 58.6) um, which
       ``sr_ready`` already reaches from the west pin, and sign-off
       ``slack`` passes at every corner
   * - E3
     - A new flop stitched in after a kept flop leaves that hop's hold delay
       cells driving nothing, or deletes them, and setup repair removes start
       buffers. Neither is under ``except``, so the frozen placement fails.
     - medium
     - The new flop takes the net into its successor's scan input, so the
       delay cells drive it. Setup repair runs with
       ``-skip_buffer_removal``. The frozen table lists exactly the cells that
       the patch removed, and ``make signoff`` holds it to them.
     - sign-off ``frozen`` on ``eco11-2``'s layout passes, with all 189
       entries matching a change (``listed`` fails on one that matches
       none) and no start cell moved
   * - E4
     - Most new cells connect only to other new cells, so one mean of their
       nets gives no position.
     - low
     - The means are taken in 40 passes with the kept cells fixed, then the
       new cells are legalized. The farthest cell ended 6.2 um from its mean.
     - runs ``eco11-1`` and ``eco11-2``
   * - E5
     - The incremental route names no antenna repair, yet long nets such as
       the ``sr_ready`` tree and the counter outputs are routed again.
     - low
     - The route session is release 1.0's, which checks antennas, repairs them
       and routes again.
     - runs ``eco11-1`` and ``eco11-2``: 0 antenna violations after each
       route by the flow's check. Sign-off's ``antenna`` is not applicable,
       since the kit has no antenna rules
   * - E6
     - Only insertion is named for measuring again, while the chains, the SLVT
       share, the layers and the reset simulation change too.
     - low
     - Every own check runs on the ECO's layout in ``make signoff``, the scan
       shift among them with the new flops in their chains.
     - ``make eco-own-checks``: all 7 pass on ``eco11-2``'s layout
   * - E7
     - Equivalence against the patched synthesis alone would pass a wrong
       patch, and no check shows that no other register changed.
     - low
     - ``rtl`` proves the final netlist against the patched RTL register by
       register, and ``equiv`` against the patched synthesis.
     - sign-off ``equiv`` and ``rtl`` pass on ``eco11-2``'s layout
   * - F1
     - Built by a new run with the RTL changed in place, release 1.1 leaves
       no make target that rebuilds release 1.0's database, leaves the ECO's
       patches unusable, and lets the pin placer run on a new netlist, so
       the abstract that integration holds could change with no check to
       show it.
     - high
     - Release 1.0's RTL, bench and flow scripts stay as they are, and ``make
       signoff-1.0`` rebuilds it. Release 1.1 is laid out by the same flow
       from a patched copy (the ECO's SNOOP_DATA patches, then the repair
       patches), in a folder of its own. A check holds release 1.1's outline
       and every pin shape to release 1.0's.
     - ``make pins-check`` in ``make signoff`` and, on the placed layout, in
       CI, which also shows it failing on a moved pin. Run ``route-11``:
       all 1,367 pin shapes, supply pins included, equal release 1.0's
       after the grid, and after placement and the tree
   * - F2
     - With only ``rst_n`` pulsed at power-up, the ``clk`` half of the
       register handshake, which only ``reg_rst_n`` now clears, can start
       with a request seen, perform a stray write after the reset and raise
       ``rg_ack`` with no request.
     - low
     - Both resets must be applied at power-up, each for its minimum length
       (Interface, Resets, and Integration, Resets).
     - the four-state reset check and every bench run apply both resets at
       power-up
   * - F3
     - Interface, Ports says that the only logic between a pin and its flop
       is the ready term of an output stage. In release 1.1 ``wb_ready``
       reaches the head's read issue across the die, and ``sr_ready``
       already reached the tag array's hold flops.
     - low
     - Interface, Ports and Plan, Port budgets name both paths, and the
       port budget of ``wb_ready`` covers the crossing.
     - run ``route-11``: the worst ``wb_ready`` path after placement has
       +120.5 ps. The ``sr_ready`` enable cone missed by 55.6 ps after the
       timing rounds, and release 1.1's closing stage copies it beside its
       clock gates. Sign-off ``slack`` on the final layout passes in every
       mode and corner, with +6.5 ps of setup at SS, and the whole sign-off
       run gives SIGNOFF PASS
