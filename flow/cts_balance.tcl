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
set latest_sram [tcl::mathfunc::max {*}[sram_arrivals $block]]
tune_sram_branches $block $latest_sram [expr {$latest_sram + $sram_even_step}]
puts [format "SRAM arrivals after evening: %.3f to %.3f ns" [tcl::mathfunc::min {*}[sram_arrivals $block]] [tcl::mathfunc::max {*}[sram_arrivals $block]]]
pad_core_trees $block
set core_mean [mean [register_arrivals clk_core]]
tune_sram_branches $block [expr {$core_mean - ($sram_lead_min + $sram_lead_max) / 2.0}] \
    [expr {$core_mean - $sram_lead_min - $sram_lead_guard / 2.0}]

# CONFIGURATION TREE
pad_cfg_tree $block
share_scan_trunk $block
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
