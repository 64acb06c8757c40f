# CLOCKS
# The test controller staggers the four shift clocks by 6.25 ns, one
# quarter period, in group order.
create_clock -name scan_clk0 -period 25.0 -waveform {0.0 12.5} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 25.0 -waveform {6.25 18.75} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 25.0 -waveform {12.5 25.0} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 25.0 -waveform {18.75 31.25} [get_ports scan_clk3]
set_clock_uncertainty -setup 0.75 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk*]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: the group clock muxes select the scan clocks and the reset
# ports drive the domain resets directly.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The functional clock ports are held low while the tester drives the scan clocks.
set_case_analysis 0 [get_ports {clk_core clk_cfg}]

source constraints/environment.sdc
source constraints/test_ports.sdc

# BETWEEN GROUPS
# The stagger is not timed for setup between different scan clocks. No
# chain crosses a group, so every shift path between groups is a
# functional path, and in shift it carries nothing that is captured:
# scan_en selects the scan input of every flop and opens every clock gate,
# and the memory enables are held low. A false path would leave these paths
# with no bound at all, so each is held to one scan period from its launch
# instead. Hold stays timed between the groups, stagger included.
foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
        if {$launch != $capture} {
            set_max_delay -ignore_clock_latency 25.0 -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture]
        }
    }
}
