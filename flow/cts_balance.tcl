source flow/settings.tcl
source flow/scenes.tcl
source flow/checks.tcl
source flow/clock_branches.tcl
set layout_dir $::env(LAYOUT_DIR)

# Arrivals are read in functional mode alone, since the scan clocks'
# stagger would otherwise count into every register's arrival.
read_corner_libraries
read_db $layout_dir/7_tree.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
estimate_parasitics -placement

# SRAM LEAD
tune_sram_branches $block
pad_core_trees $block

# CONFIGURATION TREE
pad_cfg_tree $block
detailed_placement
estimate_parasitics -placement

# REPORT
set faults [report_clock_branches $block $layout_dir/reports/7_clock_tree.rpt]
global_connect
check_placement -verbose -report_file_name $layout_dir/reports/7_check_placement.rpt
if {$faults > 0} {
    puts "ERROR: clock balance stage has $faults faults"
    exit 1
}
write_db $layout_dir/7_cts.odb
