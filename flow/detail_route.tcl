source flow/settings.tcl
source flow/scenes.tcl
source flow/checks.tcl
source flow/reports.tcl
set layout_dir $::env(LAYOUT_DIR)

read_corner_libraries
read_db $layout_dir/9_grt.odb
read_mode_constraints 1
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/reports/10_route_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# FILL
# Plain fillers only: the decap cells break a Metal1 rule of the kit.
filler_placement $fill_cells
global_connect

check_antennas -report_file $layout_dir/reports/10_antennas.rpt
write_db $layout_dir/10_route.odb
