Release notes
=============

Release 1.1
-----------

Release 1.1 of ``rxe`` is the routed block of run ``route-13`` (``runs/route-13.rst``). The run was one ``make
signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 90f9990 into an empty build
folder, from the patched copy of the sources through release 1.0's flow, the closing stage, the last stage and the
final stage to the sign-off verdict, the project's own checks and the hand-off views. Nothing that the build reads
changed during the run. The release commit is the one that records the run, and it differs from 90f9990 only in
documents and records.

Release 1.1 adds the SNOOP_DATA counter at 0x20 and reads 0x52584502 at ID. A bank takes its next line in the
cycle in which its merge ends, the pinned buffer in the cycle in which the ``wb_`` stage takes its line, and a
register transfer in flight across a main reset completes once, without being repeated (Interface, Registers,
Throughput and Resets). The outline and every pin shape are release 1.0's.

The verdict is ``SIGNOFF PASS``, with all 28 checks passed and six not applicable (frozen, antenna, rebuilt,
levels, faults and record). Every own check passes (clock insertion and skew, clock slew, SLVT share, no upper
metal, four-state reset on the RTL and the netlist, scan shift), and so do the views check and the pin check. No
miss is listed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-13``
   * - setup slack at SS
     - +12.1 ps
   * - hold slack at FF, TT, SS
     - +2.5, +10.9 and +19.1 ps
   * - clock insertion and skew at SS
     - 338.6 ps and 49.6 ps (limits 350 and 80 ps)
   * - static IR drop
     - 2.39% on ``VDD`` and 2.43% on ``VSS`` at 116.5 mW (limit 3%)
   * - placed logic cells, wire
     - 88,617 cells, 1,301,861 um

Hold inside the block is met by only 2.5 ps at FF, at a store-queue macro's write-data input, so the chip's
hold margin should not be counted on for any part of the block.

You rebuild every view with ``make signoff``, or with ``make release-views`` on a built flow, into
``build/release/close/views/``. None is kept in the repository. The views are those of release 1.0, listed in the
integration document, and so are the estimates that rest on the kit's typical-only, abstract SRAM models: timing
through the macros, the power and the IR drop.

What was not run
~~~~~~~~~~~~~~~~

- The kit's DRC deck ran in sign-off's windows over the die, not over the whole layout.
- ``make mutant-proof-sync`` (the equivalence proof of release 1.1's surviving request synchronizer mutant),
  ``make mutant-proof`` and ``make model`` are outside ``make signoff`` and did not run in ``route-13``. Their last
  runs are in ``runs/mutant-2.rst``, ``runs/mutant-1.rst`` and the protocol-model document.
- The flow's third timing round is left out, since its setup repair stops with RSZ-0074 on this layout.
- The design was built at the default ``POT_ENTRIES`` of 24 only.

Release 1.0
-----------

Release 1.0 of ``rxe`` is the routed block of run ``route-9`` (``runs/route-9.rst``). The run was one ``make
signoff`` from a clean checkout of commit 47e52ce into an empty build folder, from synthesis through the three
routed ECO rounds to the sign-off verdict, the project's own checks and the hand-off views. During its second ECO
round the checkout was moved to commit b007a6d, which empties the pending list and changes no input of the flow.
The release commit is the one that records the run, and it differs from b007a6d only in documents and records.

The verdict is ``SIGNOFF PASS``, with all 28 checks passed and six not applicable (frozen, antenna, rebuilt,
levels, faults and record). Every own check passes (clock insertion and skew, clock slew, SLVT share, no upper
metal, four-state reset on the RTL and the netlist, scan shift), and so does the views check. No miss is listed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-9``
   * - setup slack at SS
     - +15.2 ps
   * - hold slack at FF, TT, SS
     - +5.0, +11.1 and +21.2 ps
   * - clock insertion and skew at SS
     - 341.7 ps and 43.5 ps (limits 350 and 80 ps)
   * - static IR drop
     - 2.41% on ``VDD`` and 2.45% on ``VSS`` at 116.8 mW (limit 3%)
   * - placed logic cells, wire
     - 87,816 cells, 1,221,765 um

You rebuild every view with ``make signoff``, or with ``make views`` on a built flow. None is kept in the
repository. The integration document lists them with their use: the GDS on M1 to M7, the LEF abstract, the late
and early Liberty models at SS, TT and FF, the Verilog netlist with and without supply pins, SPEF at each corner
and the SDC of each mode. The figures that rest on the kit's typical-only, abstract SRAM models are estimates:
timing through the macros, the power and the IR drop.

What was not run
~~~~~~~~~~~~~~~~

- The kit's DRC deck ran in sign-off's windows over the die, not over the whole layout.
- ``make mutant-proof`` (the equivalence proof of the one surviving mutant) and ``make model`` (the protocol
  models) are outside ``make signoff`` and did not run in ``route-9``. Their last runs are in
  ``runs/mutant-1.rst`` and the protocol-model document.
- The design was built at the default ``POT_ENTRIES`` of 24 only.
