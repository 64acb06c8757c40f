source flow/settings.tcl

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
set conj_taps $::env(CONJ_TAPS)
file mkdir $out_dir

# LIBRARIES
# The standard cells come first, because the first Liberty file sets the units.
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef

set_dont_use $dont_use_cells
# The scan stitch replaces the tie behind each scan output, so every
# constant output gets a tie cell of its own.
set_tie_cells -per_port
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
set rtl_options [list -top $top -parameter CONJ_TAPS=$conj_taps]
foreach dir $::env(RTL_LIBRARY_DIRS) {
    lappend rtl_options -library_dir $dir
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Registers keep the source's names and polarity, so that sign-off's rtl
# check and the equivalence proof can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The scan observation flops drive nothing until the chains are stitched
# after placement, so they need dont_touch to survive synthesis.
set observers [get_cells -hierarchical *obs_q*]
if {[llength $observers] == 0} {
    error "no scan observation registers (*obs_q*) found"
}
set_dont_touch $observers

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt

write_netlist $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# CELL COUNT
# Counted as sign-off's size check does: buffers and ties aside.
set counts [dict create total 0 buffer 0 tie 0 flop 0 scan_flop 0 clock_gate 0 macro 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    if {[string match sg13g2_buf_* $master]} {
        dict incr counts buffer
    } elseif {$master in {sg13g2_tiehi sg13g2_tielo}} {
        dict incr counts tie
    } elseif {$master eq $flop_cell} {
        dict incr counts flop
    } elseif {[string match sg13g2_sdf* $master]} {
        dict incr counts scan_flop
    } elseif {$master eq "sg13g2_slgcp_1"} {
        dict incr counts clock_gate
    } elseif {$master in $macro_names} {
        dict incr counts macro
    }
}
set logic [expr {[dict get $counts total] - [dict get $counts buffer] - [dict get $counts tie]}]
set observer_count [llength [get_cells *obs_q*]]

set report [open $out_dir/cell_count.rpt w]
puts $report "design        $top"
puts $report "conj_taps     $conj_taps"
puts $report "all_cells     [dict get $counts total]"
puts $report "buffers       [dict get $counts buffer]"
puts $report "ties          [dict get $counts tie]"
puts $report "logic_cells   $logic"
puts $report "flops         [dict get $counts flop]"
puts $report "scan_flops    [dict get $counts scan_flop]"
puts $report "observers     $observer_count"
puts $report "clock_gates   [dict get $counts clock_gate]"
puts $report "macros        [dict get $counts macro]"
close $report

if {[dict get $counts scan_flop] > 0} {
    error "synthesis used scan flops, which the scan stage puts in later"
}
if {$observer_count == 0} {
    error "the scan observation registers were swept away"
}
