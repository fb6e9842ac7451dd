mutant-2: the request synchronizer's reset value
================================================

Release 1.1's mutants check (run ``rate-1``) leaves one new survivor in control logic::

    survivor 100 (control): rxe_sync.sv:16: bit 0 of a constant inverted in 'if (rst) begin', in the logic of
      u_reg_port.u_request_sync.stage2

The mutant loads 1 instead of 0 into the second flop of the register port's request synchronizer while its reset
is asserted. Only that instance changes, and ``u_acknowledge_sync`` keeps its reset. In release 1.1 the
synchronizer is reset by ``reg_rst_n`` alone, through ``reg_rst_in_clk``. The bench passes with the mutant on.

Why no test can catch it
------------------------

While ``reg_rst_in_clk`` is high, ``request_seen`` is held low, so the 1 in the synchronizer does nothing. In the
first ``clk`` cycle after it falls, ``request_synced`` is 1 and the first flop is 0, so the mutant performs one
access unless the main reset is asserted in that cycle. The access fields come from ``reg_clk`` flops that were
reset to a read of ID before the pin rose, because the reset's minimum length is four ``reg_clk`` edges and the
``reg_clk`` side loads its reset state at the third of them (the fourth when its synchronizer's first flop
resolves late). A read changes no register of ``rxe_regs``, whose error bits and counters take only writes and
core events. It loads ``held_rdata`` with ID, but ``held_rdata`` reaches ``rg_rdata`` only with an acknowledge, and
each transfer's own access comes before its acknowledge.

The extra access raises ``acknowledge_level`` for one ``clk`` cycle, three to four ``clk`` cycles after the pin
rises. The ``reg_clk`` side's acknowledge synchronizer is reset up to the ``reg_clk`` edge after the first edge
that samples the pin high, so the first edge that can sample the level comes at least two ``reg_clk`` periods
after the pin rises, 17 ``clk`` cycles at 850 and 100 MHz. The pulse is over by then. With ``test_mode`` = 1 the
reset synchronizers are bypassed and the pulse can be seen, but the interface specification (Clocks, resets and
test) requires ``test_mode`` = 0 in functional operation. A testbench written from the specification therefore
cannot tell the two designs apart, and the bench is unchanged.

The proof
---------

``make mutant-proof-sync`` (``tests/mutant/mutant.mk``) checks this with SymbiYosys on release 1.1's patched copy
in ``build/release/src/rtl``. ``tests/mutant/reg_port_slice.sv`` wires ``rxe_reg_port``, ``rxe_regs`` and the three
reset synchronizers as ``rxe`` does. Yosys applies the mutation to the one flop, by setting the reset value of
``u_reg_port.u_request_sync.stage2`` to 1, and builds a miter of the original and the mutated slice. Every input is
free: the pins of the slice and the event and level inputs that the other units drive into ``rxe_regs``.

Both clocks are enables of one formal clock. Each step can hold a ``clk`` edge, a ``reg_clk`` edge, both or
neither, and every input can change in any step. ``formalff -declockgate`` turns the two clock gates into enables.
It must run before ``opt_dff``, because a synchronous reset that ``opt_dff`` has already folded into a flop stays
active in steps without an edge, and the script checks that no flop of the design is left that way. Each reset
synchronizer's first flop may see a pin change one edge late (``tests/mutant/late_pin.sv``), as the Resets section
allows. Every flop starts at 0 except ``held_rdata``, which has no reset and starts free in both copies.

The miter compares in every step ``rg_ack``, ``rg_rdata``, the main reset ``rst`` that the other units receive,
every write into ``rxe_regs`` (strobe, address and data) and the read data of the addressed register. Reads are not
compared, since the mutant adds one. ABC proves the miter with ``&scorr`` and ``pdr``. The script passes only when
``pdr`` reports the property proved, and a time-out fails. It reports the ``pdr`` frame once a minute.

Only these assumptions are made:

.. list-table::
   :header-rows: 1

   * - assumption
     - interface specification
   * - At least 8 ``clk`` edges come between two ``reg_clk`` edges, the later one's step included.
     - Clocks, resets and test (``clk`` at 850 MHz, ``reg_clk`` at 100 MHz)
   * - ``rst_n`` rises only after 8 ``clk`` edges have sampled it low, and ``reg_rst_n`` only after 4 ``reg_clk``
       edges. Both pins are low at the start.
     - Resets (minimum lengths, and both resets applied at power-up)
   * - ``test_mode`` is 0.
     - Clocks, resets and test (``scan_en`` and ``test_mode`` are 0 in functional operation)

No clock is held to run, so the rule that ``clk`` runs during a register-port reset and the rule that ``reg_clk``
stops only while ``reg_rst_n`` is low (Register-port reset alone) are not needed. ``scan_en`` does not reach the
slice. The master's rules of the Handshake section are not assumed either, so ``rg_req``, ``rg_we``, ``rg_addr``
and ``rg_wdata`` are free in every step. The miter holds 662 flops, 64 of them the two copies of ``held_rdata``.

The last lines of the passing run::

    mutant_proof: request-reset: running for 120 s, pdr frame 63
    mutant_proof: request-reset: PASS after 126 s
      SBY 21:46:42 [request_reset] engine_0: Property proved.  Time =   121.44 sec
      SBY 21:46:42 [request_reset] DONE (PASS, rc=0)
    PASS mutant_proof: request-reset: every output equal to the RTL's from power-up, under the interface's clock, reset and mode rules

The bad input
-------------

``make mutant-proof-sync-bad`` runs the same proof with ``reg_clk`` as fast as ``clk`` (one ``clk`` edge between
two ``reg_clk`` edges) and must fail. It does, in 12 s. The solver's counterexample can differ between runs (a second run ended one step
later, in step 17), and the one below is from the first. The ``reg_clk`` side leaves its reset in step 14 and takes a
write in step 15, while the ``clk`` side's synchronizer is still in reset. In step 16 the mutant performs the write
at once, because its synchronizer still holds the reset value 1, while the RTL's request has yet to pass the
synchronizer. The last lines, with the pairs given as RTL/mutant::

    mutant_proof: counterexample, a step per formal clock, pairs as RTL/mutant:
      step clk_edge reg_clk_edge rst_n reg_rst_n test_mode rg_req rg_we rst reg_rst reg_rst_in_clk request_synced access_valid access_write acknowledge_level acknowledge_synced request_level rg_ack rg_rdata register_write register_read differ
        14        1            1     1         1         0      1     0   1       0              1            0/1          0/0          0/0               0/0                0/0           0/0    0/0      0/0            0/0           0/0      0
        15        1            1     0         0         0      0     1   1       0              1            0/1          0/0          0/0               0/0                0/0           0/0    0/0      0/0            0/0           0/0      0
        16        0            0     0         0         0      0     0   0       0              0            0/1          0/1          1/1               0/0                0/0           1/1    0/0      0/0            0/1           0/0      1
    FAIL mutant_proof: request-reset: the outputs differ (see /var/cache/rxe-mproof/mutant/request-reset-fast/request_reset.log)
    mutant-proof-sync-bad: the bad input fails as it must

Results
-------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make mutant-proof-sync``
     - PASS, 126 s (78 to 126 s over three runs)
   * - ``make mutant-proof-sync-bad``
     - FAIL of the proof as expected, counterexample in step 16 (17 in a second run), 12 s
   * - ``tests/mutant/prove_sync.py --reg-clk-spacing 3``
     - PASS, 78 s
   * - ``tests/mutant/prove_sync.py --reg-clk-spacing 2``
     - FAIL, counterexample in step 20, 12 s
   * - ``tests/mutant/prove_sync.py --free-test-mode``
     - FAIL, counterexample in step 42, 48 s
   * - ``tests/mutant/prove_sync.py --show-reads``
     - FAIL, the extra read in step 37, 20 s

The proof holds down to three ``clk`` edges between ``reg_clk`` edges, so it keeps a wide margin on the
specification's eight. The run with reads compared shows that the extra read does happen under the assumptions.
In its counterexample ``reg_rst_n`` is high for one step that holds no ``reg_clk`` edge, and the read follows in
the ``clk`` domain alone. A cover run of the slice alone, made once by hand with the same assumptions, reaches an
acknowledged read of ID in step 81, so the assumptions leave the handshake working. The survivor stays, since no
test can catch it.

What the proof leaves out
-------------------------

The other units are replaced by free inputs into ``rxe_regs``, which is a wider set of inputs than they can drive.
They see the slice only through ``rst``, which the proof compares. The first flop of each data synchronizer takes
its input as it stands at the edge. A late resolution there is covered only as far as it matches an order of the
two clocks' edges, which the solver chooses freely. The proof starts from zeros apart from ``held_rdata``, and it
covers the RTL only. Scan shift is not covered.
