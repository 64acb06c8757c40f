source flow/settings.tcl
source flow/scenes.tcl
source flow/checks.tcl
source flow/reports.tcl
set layout_dir $::env(LAYOUT_DIR)

read_corner_libraries
read_db $layout_dir/8_repair.odb
read_mode_constraints 1
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Metal2 and Metal3 carry most pin access, so their capacity is cut
# hardest to keep detailed routing short.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout_dir/reports/9_congestion.rpt
estimate_parasitics -global_routing
set summary [list "setup and hold slack (ns) per scene, worst setup/hold" [slack_summary "routed"]]

# REPAIR ON ROUTES
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -congestion_report_file $layout_dir/reports/9_congestion_repaired.rpt
estimate_parasitics -global_routing
lappend summary [slack_summary "repaired"]

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -congestion_report_file $layout_dir/reports/9_congestion_final.rpt
estimate_parasitics -global_routing
lappend summary [slack_summary "antennas"]

set channel [open $layout_dir/reports/9_grt.rpt w]
puts $channel [join $summary \n]
puts $channel [format "cell area %.1f um2" [cell_area]]
close $channel

global_connect
check_placement -verbose -report_file_name $layout_dir/reports/9_check_placement.rpt
write_db $layout_dir/9_grt.odb
