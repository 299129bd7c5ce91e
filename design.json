{
  "top": "sic",
  "files": [
    "rtl/sic.v",
    "rtl/sic_bank.v",
    "rtl/sic_basis.v",
    "rtl/sic_blend.v",
    "rtl/sic_block_select.v",
    "rtl/sic_block_sum.v",
    "rtl/sic_booth_encode.v",
    "rtl/sic_booth_rows.v",
    "rtl/sic_classify.v",
    "rtl/sic_clkgen.v",
    "rtl/sic_clock_gate.v",
    "rtl/sic_clock_mux.v",
    "rtl/sic_cmac.v",
    "rtl/sic_csa_tree.v",
    "rtl/sic_kernel.v",
    "rtl/sic_regs.v",
    "rtl/sic_reset_sync.v",
    "rtl/sic_rls.v",
    "rtl/sic_rls_divider.v",
    "rtl/sic_rls_lane.v",
    "rtl/sic_rls_mac.v",
    "rtl/sic_rls_round.v",
    "rtl/sic_rls_sequencer.v",
    "rtl/sic_rx.v",
    "rtl/sic_sched.v",
    "rtl/sic_square_rows.v",
    "rtl/sic_sram_64x256.v",
    "rtl/sic_sram_64x64.v",
    "rtl/sic_sync.v",
    "rtl/sic_tx_in.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "clk_fab",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sic_tb",
    "files": [
      "rtl/macros/fakeram7_64x256.v",
      "rtl/macros/fakeregfile_64x64.v",
      "tb/sic_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=sync",
      "+test=sched",
      "+test=collide",
      "+test=window144",
      "+test=swap_p",
      "+test=underflow",
      "+test=wrap",
      "+test=test_mode +period_ns=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/sic_func.sdc"
    ]
  },
  "goal": {
    "figure": "update_cycles_at_12_taps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
