{
  "top": "fermont_dfe",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_axil_slave.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_coef_store.sv",
    "rtl/dfe_config.sv",
    "rtl/dfe_decision_out.sv",
    "rtl/dfe_equalizer.sv",
    "rtl/dfe_fbf_slicer.sv",
    "rtl/dfe_ffe.sv",
    "rtl/dfe_lms.sv",
    "rtl/dfe_sample_fifo.sv",
    "rtl/dfe_sequencer.sv",
    "rtl/dfe_sram_512x64.sv",
    "rtl/fermont_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "aclk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fermont_dfe_tb",
    "files": [
      "model/dfe_model.sv",
      "tb/dfe_tb_pkg.sv",
      "tb/dfe_tb_if.sv",
      "tb/dfe_bench_env.sv",
      "tb/dfe_bench_tests.sv",
      "tb/fermont_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=converge,preamble_energy",
      "+test=backpressure",
      "+test=independence",
      "+test=history,modem_move,drop_edge",
      "+test=overflow",
      "+test=short_bursts",
      "+test=core_reset",
      "+test=axi_reset,reset_parity",
      "+test=invalid,realign,head_waiting,mark_two_behind",
      "+test=registers,cursor_init,cursor_in_flight",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
