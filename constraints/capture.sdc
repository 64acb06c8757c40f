# CLOCKS
# The capture pulse reaches all four groups at once.
create_clock -name scan_clk0 -period 25.0 -waveform {0.0 12.5} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 25.0 -waveform {0.0 12.5} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 25.0 -waveform {0.0 12.5} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 25.0 -waveform {0.0 12.5} [get_ports scan_clk3]
set_clock_uncertainty -setup 0.75 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk*]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Capture mode: the group clock muxes select the scan clocks and the reset
# ports drive the domain resets directly.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The functional clock ports are held low while the tester drives the scan clocks.
set_case_analysis 0 [get_ports {clk_core clk_cfg}]

source constraints/environment.sdc
source constraints/test_ports.sdc
