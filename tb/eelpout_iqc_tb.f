+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/common/clock_gate.v
rtl/common/reset_sync.v
rtl/common/sram_port_regs.v
rtl/common/sram_2p_256x32.v
rtl/common/sram_2p_512x32.v
rtl/corrector/input_stage.v
rtl/corrector/corrector_taps.v
rtl/corrector/corrector.v
rtl/corrector/output_stage.v
rtl/analyzer/capture.v
rtl/analyzer/fft_twiddle.v
rtl/analyzer/fft_butterfly.v
rtl/analyzer/fft.v
rtl/analyzer/stats.v
rtl/control/regs.v
rtl/control/core_cmd.v
rtl/control/analyzer_ctrl.v
rtl/control/tap_cosine_table.v
rtl/control/tap_log_code.v
rtl/control/tap_update.v
rtl/control/mbist_collar.v
rtl/control/mbist.v
rtl/eelpout_iqc.v
tb/eelpout_iqc_tb_pkg.sv
tb/eelpout_iqc_tb.sv
