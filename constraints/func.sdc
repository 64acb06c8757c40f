# PERIODS
# The block runs clk_core at 120 MHz. The 135 MHz speed grade names its
# periods in the environment (its make, and sign-off's mode variables):
# CORE_PERIOD_NS and CFG_PERIOD_NS, the second exactly twice the first so
# that the two clocks' rising edges stay aligned.
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 8.333
}
if {[info exists ::env(CFG_PERIOD_NS)]} {
    set cfg_period $::env(CFG_PERIOD_NS)
} else {
    set cfg_period 16.666
}

# CLOCKS
create_clock -name clk_core -period $core_period -waveform [list 0.0 [expr {$core_period / 2.0}]] [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_cfg is clk_core divided by two outside the block, with its rising
# edges on every second core edge, so paths between the two are timed as
# ordinary synchronous paths and no clock groups are set.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0.0 [expr {$cfg_period / 2.0}]] [get_ports clk_cfg]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the tester's controls are held low.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops take their D inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# DECIMATOR STREAM
set core_reference [at_mean_arrival clk_core]
set decimator_inputs [get_ports {in_valid in_data[*] in_chain[*]}]
set_input_delay {*}$core_reference -max 3.3 $decimator_inputs
set_input_delay {*}$core_reference -min 0.0 $decimator_inputs
set_output_delay {*}$core_reference -max 3.75 [get_ports in_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports in_ready]

# CHANNEL FILTER STREAM
set filter_outputs [get_ports {out_valid out_data[*] out_chain[*]}]
set_input_delay {*}$core_reference -max 3.3 [get_ports out_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_reference -max 3.75 $filter_outputs
set_output_delay {*}$core_reference -min 0.0 $filter_outputs

# TEST AND BIST
# The scan ports are idle in functional mode but keep the core budget.
set test_inputs [get_ports {mbist_start test_mode scan_en scan_clk* scan_in[*]}]
set test_outputs [get_ports {mbist_done mbist_fail scan_out[*]}]
set_input_delay {*}$core_reference -max 3.3 $test_inputs
set_input_delay {*}$core_reference -min 0.0 $test_inputs
set_output_delay {*}$core_reference -max 3.75 $test_outputs
set_output_delay {*}$core_reference -min 0.0 $test_outputs

# AXI4-LITE
set cfg_reference [at_mean_arrival clk_cfg]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$cfg_reference -max 9.2 $axi_inputs
set_input_delay {*}$cfg_reference -min 0.0 $axi_inputs
set_output_delay {*}$cfg_reference -max 9.2 $axi_outputs
set_output_delay {*}$cfg_reference -min 0.0 $axi_outputs

# RESETS
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set_input_delay {*}$core_reference -max 3.3 $reset_ports
set_input_delay {*}$core_reference -min 0.0 $reset_ports
# Asynchronous core reset: it reaches only the first stage of its
# synchronizer here, within one core period of the port, so the
# specification's minimum reset length of four cycles is kept whole.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# Asynchronous configuration reset: likewise, within one cfg period.
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports rst_cfg_n]
# Both synchronizers take an arrival at any time, so no hold check applies.
set_false_path -hold -from $reset_ports
