source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set reports $layout_dir/reports
file mkdir $reports

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_db $layout_dir/6_placed.odb
read_sdc constraints/func.sdc
source $rc_script
estimate_parasitics -placement

# TIMING
# Slow corner, functional mode, ideal clocks: the 5% derates and the clock
# uncertainties come from the constraints.
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 3 > $reports/6_placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/6_placed_hold.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/6_placed_endpoints.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# AREA
report_design_area > $reports/6_placed_area.rpt
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# SUMMARY
set summary [open $reports/6_placed_summary.rpt w]
puts $summary [format "setup_wns_ns      %.3f" $setup_wns]
puts $summary [format "setup_tns_ns      %.3f" $setup_tns]
puts $summary [format "hold_wns_ns       %.3f" $hold_wns]
puts $summary [format "hold_tns_ns       %.3f" $hold_tns]
puts $summary [format "core_area_um2     %.0f" $core_area]
puts $summary [format "cell_area_um2     %.0f" $cell_area]
puts $summary [format "macro_area_um2    %.0f" $macro_area]
puts $summary [format "cells             %d" $cells]
puts $summary [format "utilization_pct   %.1f" $utilization]
close $summary
