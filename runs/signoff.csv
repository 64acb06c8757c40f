name,figure,value
eelpout_iqc,bench_input_stall_cycles,0
eelpout_iqc,bench_latency_cycles,8
eelpout_iqc,bench_snapshot_cycles,4800
eelpout_iqc,cell_area_um2,899953
eelpout_iqc,core_area_um2,3.92737e+06
eelpout_iqc,die_area_um2,4.1675e+06
eelpout_iqc,excepted_endpoints,17371
eelpout_iqc,exceptions,14
eelpout_iqc,hold_slack_ns,0.022443
eelpout_iqc,max_delays_ns,49.999
eelpout_iqc,period_ns,8.333
eelpout_iqc,power_mw,49.9527
eelpout_iqc,setup_slack_ns,0.40998
eelpout_iqc,synth_cells,50023
eelpout_iqc,timed_endpoints,45563
eelpout_iqc,wire_length_um,3.60908e+06
eelpout_iqc_135,bench_input_stall_cycles,0
eelpout_iqc_135,bench_latency_cycles,8
eelpout_iqc_135,bench_snapshot_cycles,4800
eelpout_iqc_135,cell_area_um2,914414
eelpout_iqc_135,core_area_um2,3.92737e+06
eelpout_iqc_135,die_area_um2,4.1675e+06
eelpout_iqc_135,excepted_endpoints,17102
eelpout_iqc_135,exceptions,14
eelpout_iqc_135,hold_slack_ns,0.048197
eelpout_iqc_135,max_delays_ns,47.221
eelpout_iqc_135,period_ns,7.407
eelpout_iqc_135,power_mw,56.9715
eelpout_iqc_135,setup_slack_ns,0.243854
eelpout_iqc_135,synth_cells,50381
eelpout_iqc_135,timed_endpoints,46417
eelpout_iqc_135,wire_length_um,3.51438e+06
eelpout_iqc_cap512,bench_input_stall_cycles,0
eelpout_iqc_cap512,bench_latency_cycles,8
eelpout_iqc_cap512,bench_snapshot_cycles,4800
eelpout_iqc_cap512,cell_area_um2,883932
eelpout_iqc_cap512,core_area_um2,3.72803e+06
eelpout_iqc_cap512,die_area_um2,3.96094e+06
eelpout_iqc_cap512,excepted_endpoints,16236
eelpout_iqc_cap512,exceptions,14
eelpout_iqc_cap512,hold_slack_ns,0.092598
eelpout_iqc_cap512,max_delays_ns,49.999
eelpout_iqc_cap512,period_ns,8.333
eelpout_iqc_cap512,power_mw,48.4839
eelpout_iqc_cap512,setup_slack_ns,0.269049
eelpout_iqc_cap512,synth_cells,49508
eelpout_iqc_cap512,timed_endpoints,44386
eelpout_iqc_cap512,wire_length_um,3.22983e+06
eelpout_iqc_clip,bench_input_stall_cycles,0
eelpout_iqc_clip,bench_latency_cycles,8
eelpout_iqc_clip,bench_snapshot_cycles,4800
eelpout_iqc_clip,cell_area_um2,901323
eelpout_iqc_clip,core_area_um2,3.92737e+06
eelpout_iqc_clip,die_area_um2,4.1675e+06
eelpout_iqc_clip,excepted_endpoints,17462
eelpout_iqc_clip,exceptions,14
eelpout_iqc_clip,hold_slack_ns,0.022443
eelpout_iqc_clip,max_delays_ns,49.999
eelpout_iqc_clip,period_ns,8.333
eelpout_iqc_clip,power_mw,50.047
eelpout_iqc_clip,setup_slack_ns,0.411478
eelpout_iqc_clip,synth_cells,49997
eelpout_iqc_clip,timed_endpoints,45653
eelpout_iqc_clip,wire_length_um,3.61726e+06
eelpout_iqc_compact,bench_input_stall_cycles,0
eelpout_iqc_compact,bench_latency_cycles,8
eelpout_iqc_compact,bench_snapshot_cycles,4800
eelpout_iqc_compact,cell_area_um2,910157
eelpout_iqc_compact,core_area_um2,3.16046e+06
eelpout_iqc_compact,die_area_um2,3.375e+06
eelpout_iqc_compact,excepted_endpoints,15960
eelpout_iqc_compact,exceptions,14
eelpout_iqc_compact,hold_slack_ns,0.047238
eelpout_iqc_compact,max_delays_ns,49.999
eelpout_iqc_compact,period_ns,8.333
eelpout_iqc_compact,power_mw,49.4332
eelpout_iqc_compact,setup_slack_ns,0.791899
eelpout_iqc_compact,synth_cells,49997
eelpout_iqc_compact,timed_endpoints,45653
eelpout_iqc_compact,wire_length_um,3.23577e+06
eelpout_iqc_lp,bench_input_stall_cycles,0
eelpout_iqc_lp,bench_latency_cycles,8
eelpout_iqc_lp,bench_snapshot_cycles,4800
eelpout_iqc_lp,cell_area_um2,886986
eelpout_iqc_lp,core_area_um2,3.92737e+06
eelpout_iqc_lp,die_area_um2,4.1675e+06
eelpout_iqc_lp,excepted_endpoints,16085
eelpout_iqc_lp,exceptions,14
eelpout_iqc_lp,hold_slack_ns,0.039903
eelpout_iqc_lp,max_delays_ns,49.999
eelpout_iqc_lp,period_ns,8.333
eelpout_iqc_lp,power_mw,37.0003
eelpout_iqc_lp,setup_slack_ns,0.216758
eelpout_iqc_lp,synth_cells,48960
eelpout_iqc_lp,timed_endpoints,45730
eelpout_iqc_lp,wire_length_um,3.51088e+06
