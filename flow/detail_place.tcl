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

# PLANNED REPEATERS
# Ports named in planned_repeater_ports get their chain before the port
# buffers and repair, which then leave it alone.
if {[llength $planned_repeater_ports] > 0} {
    source flow/clock_branches.tcl
    source flow/repeaters.tcl
    foreach port $planned_repeater_ports {
        plan_repeaters [ord::get_db_block] $port
    }
}

# PORT BUFFERS AND DESIGN RULES
# Repair comes after the placement improvement, which would otherwise move
# cells away from the buffers chosen for them. Every switching port gets
# its own buffer. With keep_port_buffers set, the port buffers are held, so that
# setup repair can neither take one out nor merge it.
# test_mode and scan_en are constant under functional case analysis, so
# their nets are repaired explicitly, which gives scan_en the buffer tree
# that shift needs.
buffer_ports -inputs -outputs
if {$keep_port_buffers} {
    set port_buffers {}
    foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
        if {[string match *clk* [get_name $port]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} {
            continue
        }
        # An unused port has no load, and the case-analysis ports that are
        # repaired below have no port buffer yet.
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins] == 1} {
            lappend port_buffers [get_cells -of_objects $pins]
        }
    }
    set_dont_touch $port_buffers
    puts "keep_port_buffers: [llength $port_buffers] port buffers held"
}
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
