{
  "top": "eelpout_iqc",
  "files": [
    "build/eco/src/rtl/common/clock_gate.v",
    "build/eco/src/rtl/common/reset_sync.v",
    "build/eco/src/rtl/common/sram_port_regs.v",
    "build/eco/src/rtl/common/sram_2p_256x32.v",
    "build/eco/src/rtl/common/sram_2p_512x32.v",
    "build/eco/src/rtl/corrector/input_stage.v",
    "build/eco/src/rtl/corrector/corrector_taps.v",
    "build/eco/src/rtl/corrector/corrector.v",
    "build/eco/src/rtl/corrector/output_stage.v",
    "build/eco/src/rtl/analyzer/capture.v",
    "build/eco/src/rtl/analyzer/fft_twiddle.v",
    "build/eco/src/rtl/analyzer/fft_butterfly.v",
    "build/eco/src/rtl/analyzer/fft.v",
    "build/eco/src/rtl/analyzer/stats.v",
    "build/eco/src/rtl/control/regs.v",
    "build/eco/src/rtl/control/core_cmd.v",
    "build/eco/src/rtl/control/analyzer_ctrl.v",
    "build/eco/src/rtl/control/tap_cosine_table.v",
    "build/eco/src/rtl/control/tap_log_code.v",
    "build/eco/src/rtl/control/tap_update.v",
    "build/eco/src/rtl/control/mbist_collar.v",
    "build/eco/src/rtl/control/mbist.v",
    "build/eco/src/rtl/eelpout_iqc.v"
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
      "build/eco/src/tb/eelpout_iqc_tb_pkg.sv",
      "build/eco/src/tb/eelpout_iqc_tb.sv"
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
      "+test=test",
      "+test=clip",
      "+test=clip_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/iqc.py",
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
