source flow/settings.tcl
source flow/checks.tcl
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir/reports

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_db $layout_dir/3_pdn.odb
read_sdc constraints/func.sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# Until the chains are stitched, every scan input hangs on one tie net and
# the scan outputs on tie cells. dont_touch keeps the timing-driven repair
# from rebuilding these nets, which the stitch reconnects afterwards, and
# from restructuring the test controls, whose buffer trees are built once
# the chains are in.
set scan_nets [get_nets -of_objects [concat [get_pins -quiet */SCD] [get_ports {scan_out* scan_en test_mode}]]]
set_dont_touch $scan_nets
global_placement -density $place_density -timing_driven
unset_dont_touch $scan_nets
write_db $layout_dir/4_gpl.odb
write_def $layout_dir/4_gpl.def

# CONSTRAINT CHECK
set faults [check_constraints $layout_dir/reports/4_check_setup.rpt]

# MACRO AND GRID CHECKS
# The cells are not yet in their rows, so the grid is judged as a floorplan.
incr faults [check_macros $macro_rows]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $layout_dir/reports/4_power_grid_$net.rpt} message]} {
        puts "ERROR: check_power_grid $net: $message"
        incr faults
    }
}

if {$faults > 0} {
    puts "ERROR: global placement stage has $faults faults"
    exit 1
}
