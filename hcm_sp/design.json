{
  "top": "hcm",
  "files": [
    "rtl/hcm_defaults_pkg.sv",
    "rtl/hcm_sync.sv",
    "rtl/hcm_reset_sync.sv",
    "rtl/hcm_clock_gate.sv",
    "hcm_sp/rtl/hcm_sram_1p.sv",
    "rtl/hcm_input.sv",
    "rtl/hcm_filter_lane.sv",
    "hcm_l3/rtl/hcm_filter.sv",
    "hcm_l3/rtl/hcm_regfile.sv",
    "rtl/hcm_reg_port.sv",
    "hcm_sp/rtl/hcm_bank.sv",
    "rtl/hcm_bank_writer.sv",
    "rtl/hcm_merge_seq.sv",
    "rtl/hcm_compare.sv",
    "rtl/hcm_emit.sv",
    "hcm_l3/rtl/hcm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "sc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hcm_tb",
    "files": [
      "model/hcm_model_pkg.sv",
      "tb/hcm_tb_pkg.sv",
      "tb/hcm_reg_master.sv",
      "tb/hcm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=stale",
      "+test=pattern_rewrite",
      "+test=subset_clone",
      "+test=chain",
      "+test=turns",
      "+test=resets",
      "+test=regs",
      "+test=seed_keep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hcm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hcm_sp/hcm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BESIII trigger chapter, section 11.4.1"
    ]
  }
}
