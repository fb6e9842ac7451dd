rate-1: store rates at the ports of release 1.1, before and after the hand-off repairs
======================================================================================

These runs measured the store rate of release 1.1 at the ports, with the bench's new tests ``merge_rate``,
``pinned_rate`` and ``store_rate``, and the register read across a main reset with ``read_across_reset``. They
ran on the RTL before the repairs (release 1.0 with the SNOOP_DATA patches), on the first repair, and on the
final repair, at ``POT_ENTRIES`` = 24 and in a build by hand at 32. The sign-off run of the final bench is
``signoff run signoff/rxe_1_1.toml --only lock,design,bench,coverage,mutants``.

Hand-off rates
--------------

Before the repair, the head handed a line to its bank only once the bank's merge register was free, which it
reads in the cycle after the merge's last port cycle, and to the pinned buffer only once the ``wb_`` stage had
taken the buffer's line a cycle earlier. The first repair let the bank take the next line in its merge's last
cycle and the pinned buffer in the cycle the ``wb_`` stage takes its line. It mended one bank and the pinned
lines, but two lines alternating over two banks fell to 432.8: the head's read of the next line still waited
until the bank of the held line was free, a cycle after the look-ahead that release 1.0 had on the old
hand-off. The final repair gives the head the bank's "merge ends in the next cycle" term for the read, as
before.

.. list-table:: lines per 1,000 cycles, full masks, every ready high
   :header-rows: 1

   * - test and case
     - specified
     - before the repair
     - first repair
     - final repair
   * - ``merge_rate``, two lines of bank 0 alternating
     - 250
     - 200.0, fails
     - 250.0
     - 250.0
   * - ``merge_rate``, lines of banks 0 and 1 alternating
     - 500
     - 400.0, fails
     - 432.8, fails
     - 500.0
   * - ``pinned_rate``, owned lines answered after 1, 2, 5, 8 and 11 cycles (``st_`` and ``wb_``)
     - 500
     - 400.0 and 400.0, fails
     - 500.0 and 500.0
     - 500.0 and 500.0

Register read across a main reset
---------------------------------

``read_across_reset`` reads SNOOPS (1 to 3 before the reset, 0 after) in 648 alignments: the reset starting 0
to 8 ``clk`` cycles after the acknowledge, 8 to 25 cycles long, and four ``reg_clk`` phases. On the RTL before
the repair, 356 of the 648 reads returned 0 and not the value of their access, and in a build with
``RXE_INTERNAL_CHECKS`` defined the held read data changed from 3 to 0 while ``reg_clk`` could capture them. On
the repaired RTL every read returns the value before the reset, and the internal build checks 657 capture
windows with no change. Sign-off builds do not define ``RXE_INTERNAL_CHECKS``, because the bench may not name
signals inside the design, so the RTL and netlist runs keep only the port checks.

Store rate against answer and grant latency
-------------------------------------------

``store_rate`` sends a new line every two cycles, none owned, with every ready high, and counts 6,000 cycles after
1,500 of warm-up. A rate of 500 means at least 2,998 of 3,000 lines. The table was measured on the first repair
and measured again on the final repair at the points below, with the same figures.

.. list-table:: lines per 1,000 cycles
   :header-rows: 1

   * - answers, grants (cycles)
     - ``POT_ENTRIES`` = 24
     - ``POT_ENTRIES`` = 32
   * - 16, 10 (release 1.0's stated answer bound)
     - 381.0
     - 381.0
   * - 2, 8 x ``POT_ENTRIES`` (release 1.0's stated grant bound)
     - 460.3
     - 471.0
   * - 12, 10
     - 471.8
     - 471.8
   * - 11, 8 x ``POT_ENTRIES`` - 24 (the bound now stated)
     - 500
     - 500
   * - 11, largest grant latency at 500
     - 177
     - 242
   * - 11, one cycle over the largest
     - 499.0 at 178
     - 499.2 at 243

With grants at 10 cycles, 11 cycles is the longest answer latency that keeps 500 at both sizes. The bounds that
the interface stated before, 16 cycles for answers and 8 x ``POT_ENTRIES`` for grants, did not hold: the query
slots cover about five cycles less than the answer latency suggests, and an entry is held about 18 cycles longer
than its grant latency. The specification now states 11 cycles and 8 x ``POT_ENTRIES`` - 24, and ``store_rate``
runs there in every bench run.

Sign-off of the final bench
---------------------------

``signoff run signoff/rxe_1_1.toml --only lock,design,bench,coverage,mutants -j 4`` passed all five checks:
16 of 16 bench items, 99.8% of lines and 99.7% of branches, 30 of 30 mutants caught (one more proved
equivalent) and 18 of 20 in control logic. The two control survivors::

    survivor 100 (control): rxe_sync.sv:16: bit 0 of a constant inverted in 'if (rst) begin', in the logic of
      u_reg_port.u_request_sync.stage2
    survivor 104 (control): rxe_snoop.sv:493: u_writeback.copy[0].u_arbiter.rst stuck at 0 in
      '(buffer_capture & (buffer_capture_beat == 1'(k))) | rst', in the logic of u_snoop.buffer_gate_enable

Survivor 104 is release 1.0's, which ``make mutant-proof`` covers. Survivor 100 is new. It sets the request
synchronizer's second flop to 1 in reset, and that synchronizer is now reset by the register-port reset alone. The
mutant then performs one read of ID in the first ``clk`` cycle after a register-port reset (the access fields are
reset to a read of ID), and its acknowledge pulse falls two ``clk`` cycles later, while the ``reg_clk`` side is
still in reset. In release 1.0 the same mutant repeated the last access after a main reset, which the bench
caught. No test or proof yet shows that nothing of survivor 100 reaches a port.

Other checks of the final RTL
-----------------------------

The four-state reset check (``make -f tests/own.mk own-xprop-rtl`` on the patched copy) passes: no control output
is unknown after reset.

Not run
-------

The bench has not run on release 1.1's netlists yet, since no final layout of it exists. The rates at
``POT_ENTRIES`` = 32 come from a build by hand and are not part of the sign-off bench.
