{
  "top": "xpic",
  "files": [
    "rtl/xpic_clock_gate.sv",
    "rtl/xpic_sync.sv",
    "rtl/xpic_reset_sync.sv",
    "rtl/xpic_cdc_handshake.sv",
    "rtl/xpic_weight_ram.sv",
    "rtl/xpic_mbist_channel.sv",
    "rtl/xpic_mbist.sv",
    "rtl/xpic_channel.sv",
    "rtl/xpic_beam_tree.sv",
    "rtl/xpic_csa.sv",
    "rtl/xpic_csa_tree.sv",
    "rtl/xpic_booth_row.sv",
    "rtl/xpic_canceller.sv",
    "rtl/xpic_lms.sv",
    "rtl/xpic_output.sv",
    "rtl/xpic_regs.sv",
    "rtl/xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 5.68,
      "target_ns": 5.68
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpic_tb",
    "files": [
      "tb/xpic_bench_pkg.sv",
      "tb/xpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=tie",
      "+test=saturate",
      "+test=gaps",
      "+test=regs +mbist=inject",
      "+test=pointing +seed=1 +mbist=good",
      "+test=pointing +seed=2 +mbist=requests",
      "+test=reset_smp +seed=1 +mbist=reset",
      "+test=reset_smp +seed=4 +port=test_mode",
      "+test=reset_cfg +seed=2 +mbist=reset",
      "+test=reset_both +seed=3 +mbist=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xpic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xpic_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
