{
  "top": "eelpout_iqc",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_port_regs.v",
    "rtl/common/sram_2p_256x32.v",
    "rtl/common/sram_2p_512x32.v",
    "rtl/corrector/input_stage.v",
    "rtl/corrector/corrector_taps.v",
    "rtl/corrector/corrector.v",
    "rtl/corrector/output_stage.v",
    "rtl/analyzer/capture.v",
    "rtl/analyzer/fft_twiddle.v",
    "rtl/analyzer/fft_butterfly.v",
    "rtl/analyzer/fft.v",
    "rtl/analyzer/stats.v",
    "rtl/control/regs.v",
    "rtl/control/core_cmd.v",
    "rtl/control/analyzer_ctrl.v",
    "rtl/control/tap_cosine_table.v",
    "rtl/control/tap_log_code.v",
    "rtl/control/tap_update.v",
    "rtl/control/mbist_collar.v",
    "rtl/control/mbist.v",
    "rtl/eelpout_iqc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "scan_clk0",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "eelpout_iqc_tb",
    "files": [
      "tb/eelpout_iqc_tb_pkg.sv",
      "tb/eelpout_iqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=bursts",
      "+test=stepmax",
      "+test=fullscale",
      "+test=bist_mid",
      "+test=bist",
      "+test=axi",
      "+test=resets",
      "+test=test"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqc.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
