{
  "top": "rxe",
  "files": [
    "rtl/rxe_pkg.sv",
    "rtl/rxe.sv",
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_head.sv",
    "rtl/rxe_lookahead.sv",
    "rtl/rxe_pot_bank.sv",
    "rtl/rxe_reg_port.sv",
    "rtl/rxe_regs.sv",
    "rtl/rxe_request.sv",
    "rtl/rxe_reset_sync.sv",
    "rtl/rxe_round_robin.sv",
    "rtl/rxe_snoop.sv",
    "rtl/rxe_sram_1p_64x256.sv",
    "rtl/rxe_sram_2p_128x64.sv",
    "rtl/rxe_sram_2p_64x64.sv",
    "rtl/rxe_store_in.sv",
    "rtl/rxe_sync.sv",
    "rtl/rxe_tag_array.sv",
    "rtl/rxe_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_tb",
    "files": [
      "tb/rxe_ref_pkg.sv",
      "tb/rxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=snoop_race +seed=2",
      "+test=grant_snoop +seed=3",
      "+test=writeback_stall +seed=4",
      "+test=reset_main +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_both +seed=7",
      "+test=pinned_lines +seed=8",
      "+test=errors +seed=9",
      "+test=register_port +seed=10",
      "+test=byte_masks +seed=11",
      "+test=repeated_line +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rxe_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}