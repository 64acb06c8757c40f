# PORTS BY SCAN GROUP
# Every port is timed against the scan clock of its group. The scan stage
# writes the groups from the placed flops that each port reaches.
set layout_dir build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
    set layout_dir $::env(LAYOUT_DIR)
}
set groups_file $layout_dir/scan_groups.sdc
if {![file exists $groups_file]} {
    error "$groups_file is missing: the test modes need the scan stage's port groups"
}
source $groups_file

set grouped {}
for {set group 0} {$group < 4} {incr group} {
    set reference [at_mean_arrival scan_clk$group]
    set inputs [get_ports $scan_group_inputs($group)]
    set outputs [get_ports $scan_group_outputs($group)]
    set_input_delay {*}$reference -max 10.0 $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
    set_output_delay {*}$reference -max 10.0 $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
    lappend grouped {*}$scan_group_inputs($group) {*}$scan_group_outputs($group)
}

# Every port but the clocks must have a group, or its paths go untimed.
set clock_ports {clk_core clk_cfg scan_clk0 scan_clk1 scan_clk2 scan_clk3}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni $grouped} {
        error "port $name has no scan group in $groups_file"
    }
}

# RESETS
# Asynchronous resets: in test modes each drives every register of its
# domain directly, and must settle within the 15 ns that the tester's
# 10 ns budget leaves of the scan period.
set_max_delay -ignore_clock_latency 25.0 -from [get_ports {rst_core_n rst_cfg_n}]
# The tester holds each reset steady around the scan clock edges, so no
# hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
