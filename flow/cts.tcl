source flow/settings.tcl
source flow/scenes.tcl
source flow/checks.tcl
source flow/clock_branches.tcl
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir/reports

read_corner_libraries
read_db $layout_dir/6_placed.odb
read_mode_constraints 0
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAMs are taken off the group nets before the tree is built, so the
# tree builder does not balance them with the registers. They go back on
# their own early branch afterwards.
set sram_clock_pins [detach_sram_clock_pins $block]

# TREES
# All three modes are loaded, so the scan clocks get their trunks from the
# south centre to the group muxes as well.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew {*}$clock_tree_options
estimate_parasitics -placement

# SRAM BRANCHES
build_sram_branches $block $sram_clock_pins
repair_macro_clock_slew -buffer_cell $sram_branch_buffer
detailed_placement

global_connect
check_placement -verbose -report_file_name $layout_dir/reports/7_tree_check_placement.rpt
report_cts -out_file $layout_dir/reports/7_tree_cts.rpt
write_db $layout_dir/7_tree.odb
