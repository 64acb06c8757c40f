source flow/settings.tcl
source flow/checks.tcl
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir/reports

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_db $layout_dir/5_scan.odb
read_sdc constraints/func.sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# LEGALISATION
detailed_placement
improve_placement

# PORT BUFFERS AND DESIGN RULES
# Repair comes after the placement improvement, which would otherwise move
# cells away from the buffers chosen for them. Every switching port gets
# its own buffer. test_mode and scan_en are constant under functional case
# analysis, so their nets are repaired explicitly, which gives scan_en the
# buffer tree that shift needs.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose -report_file_name $layout_dir/reports/6_check_placement.rpt

# CHECKS
# Cells added since the grid was built (port buffers, repair buffers and
# the scan stage's clock muxes) are joined to the supply nets first.
global_connect
set faults [check_constraints $layout_dir/reports/6_check_setup.rpt]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $layout_dir/reports/6_power_grid_$net.rpt} message]} {
        puts "ERROR: check_power_grid $net: $message"
        incr faults
    }
}
if {$faults > 0} {
    puts "ERROR: detailed placement stage has $faults faults"
    exit 1
}

write_db $layout_dir/6_placed.odb
write_def $layout_dir/6_placed.def
