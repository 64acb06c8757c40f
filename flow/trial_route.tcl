# TRIAL GLOBAL ROUTE
# Routes the trial clock tree's database globally, with the flow's layer
# adjustments, to judge a floorplan's congestion before the real trees are
# built, and reports setup and hold at the slow corner in functional mode
# on the global routes. Nothing goes back into the flow.
source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set trial_dir $layout_dir/trial_cts

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_db $trial_dir/trial_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $trial_dir/trial_route_congestion.rpt
estimate_parasitics -global_routing

set line [format "trial global route: worst setup %.3f ns, worst hold %.3f ns (slow corner, func, global routes)" \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]
puts $line
set channel [open $trial_dir/trial_route.rpt w]
puts $channel $line
close $channel
