{
  "top": "fcu_top",
  "files": [
    "rtl/fcu_clock_gate.sv",
    "rtl/fcu_reset_sync.sv",
    "rtl/fcu_sram.sv",
    "rtl/fcu_mbist.sv",
    "rtl/fcu_bank_arbiter.sv",
    "rtl/fcu_scoreboard.sv",
    "rtl/fcu_walker.sv",
    "rtl/fcu_l2_write.sv",
    "rtl/fcu_lookup.sv",
    "rtl/fcu_slice.sv",
    "rtl/fcu_splitter.sv",
    "rtl/fcu_cmd_intake.sv",
    "rtl/fcu_cmd_queue.sv",
    "rtl/fcu_tracker.sv",
    "rtl/fcu_axil_regs.sv",
    "rtl/fcu_clock_divider.sv",
    "rtl/fcu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fcu_tb",
    "files": [
      "tb/fcu_tb_pkg.sv",
      "tb/fcu_ref_model.sv",
      "tb/fcu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=partial",
      "+test=full_scoreboard",
      "+test=window",
      "+test=regs",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fcu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fcu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fcu_top/config.mk",
    "sdc": [
      "flow/fcu_top/fcu_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
