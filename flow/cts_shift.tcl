source flow/settings.tcl
source flow/scenes.tcl
source flow/checks.tcl
source flow/clock_branches.tcl
set layout_dir $::env(LAYOUT_DIR)

# The scan clock into the cfg mux is padded here, in a session with only
# the shift constraints, since arrivals read with several modes loaded mix
# the scan clocks' stagger into every register.
read_corner_libraries
read_db $layout_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
estimate_parasitics -placement

proc scan_clock_summary {} {
    set lines {}
    foreach clock [lsort [lmap clock_object [all_clocks] { get_name $clock_object }]] {
        set arrivals [register_arrivals $clock]
        set source [pin_arrival [get_ports $clock]]
        lappend lines [format "%-10s registers %5d  mean %.3f  earliest %.3f  latest %.3f ns" $clock [llength $arrivals] \
            [expr {[mean $arrivals] - $source}] [expr {[tcl::mathfunc::min {*}$arrivals] - $source}] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - $source}]]
    }
    return $lines
}

set before [scan_clock_summary]
pad_cfg_scan_clock $block
detailed_placement
estimate_parasitics -placement

# REPORT
set channel [open $layout_dir/reports/7_shift.rpt w]
puts $channel "scan clock insertion delay, shift mode, placement estimates (ns)\nbefore the cfg scan pad"
puts $channel [join $before \n]
puts $channel "after"
puts $channel [join [scan_clock_summary] \n]
close $channel

global_connect
check_placement -verbose -report_file_name $layout_dir/reports/7_shift_check_placement.rpt
write_db $layout_dir/7_shift.odb
