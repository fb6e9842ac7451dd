Release 1.0
===========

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
----------------

- The kit's DRC deck ran in sign-off's windows over the die, not over the whole layout.
- ``make mutant-proof`` (the equivalence proof of the one surviving mutant) and ``make model`` (the protocol
  models) are outside ``make signoff`` and did not run in ``route-9``. Their last runs are in
  ``runs/mutant-1.rst`` and the protocol-model document.
- The design was built at the default ``POT_ENTRIES`` of 24 only.
