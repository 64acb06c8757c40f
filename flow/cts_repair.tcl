source flow/settings.tcl
source flow/scenes.tcl
source flow/checks.tcl
set layout_dir $::env(LAYOUT_DIR)

read_corner_libraries
read_db $layout_dir/7_shift.odb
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
estimate_parasitics -placement

source flow/reports.tcl

# SETUP
# The port budgets now count from the trees' mean arrivals.
set summary {}
lappend summary [slack_summary "tree built"]
repair_timing -setup -setup_margin $setup_margin
lappend summary [slack_summary "setup"]

# HOLD
# Delay cells are kept out of synthesis, but serve hold repair best.
unset_dont_use $hold_cells
set area_before_hold [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $area_before_hold}]
set_dont_use $hold_cells
lappend summary [slack_summary "hold"]

detailed_placement
estimate_parasitics -placement
lappend summary [slack_summary "legalized"]

# REPORT
set channel [open $layout_dir/reports/8_repair.rpt w]
puts $channel [join $summary \n]
puts $channel [format "hold repair area %.1f um2, %.2f%% of cell area %.1f um2" \
    $hold_area [expr {100.0 * $hold_area / [cell_area]}] [cell_area]]
close $channel
report_worst_slack -max
report_worst_slack -min

global_connect
check_placement -verbose -report_file_name $layout_dir/reports/8_check_placement.rpt
write_db $layout_dir/8_repair.odb
