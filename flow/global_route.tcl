source flow/settings.tcl
source flow/scenes.tcl
source flow/checks.tcl
source flow/reports.tcl
set layout_dir $::env(LAYOUT_DIR)

read_corner_libraries
read_db $layout_dir/8_repair.odb
read_mode_constraints 1

# A level that sets domain_hold_uncertainty repairs hold between clk_core
# and clk_cfg to that much, so that the chip may offset the two port
# edges by the slack it leaves.
if {$domain_hold_uncertainty ne ""} {
    foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
        set_clock_uncertainty -hold -from [get_clocks $launch] -to [get_clocks $capture] $domain_hold_uncertainty
    }
}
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

# POWER RECOVERY
# A level that sets recover_power_margin gives its spare setup slack to
# smaller cells and fewer buffers, down to that margin on the routes'
# estimates. The cells that set the SRAM lead window and the clk_cfg
# offset keep their size.
if {$recover_power_margin ne ""} {
    source flow/sizing.tcl
    set guarded [sizing_guard_cells [ord::get_db_block]]
    set_dont_touch $guarded
    set area_before_recovery [cell_area]
    repair_timing -recover_power 100 -setup_margin $recover_power_margin
    unset_dont_touch $guarded
    # test_mode and scan_en are constant in functional mode, so recovery
    # sees slack to spare on their trees; their slew is repaired again.
    # The margin covers the extraction: one buffer of test_mode that met
    # the limit here drove the SRAM clock muxes 4% over it on sign-off's
    # parasitics (run lp-e).
    repair_design -case_ports -slew_margin 20
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    detailed_placement
    global_route -congestion_report_file $layout_dir/reports/9_congestion_recovered.rpt
    estimate_parasitics -global_routing
    lappend summary [slack_summary "recovered"]
    lappend summary [format "power recovery: cell area %.1f to %.1f um2" $area_before_recovery [cell_area]]
}

# SHARED TIES
# The tree builder and every repair give each constant pin its own tie
# again, so a level that shares them does so after the last repair.
if {$share_macro_ties} {
    source flow/ties.tcl
    share_macro_ties [ord::get_db_block] $tie_fanout
    detailed_placement
}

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
