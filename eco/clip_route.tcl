source flow/settings.tcl
source flow/scenes.tcl
source flow/reports.tcl
set layout_dir $::env(LAYOUT_DIR)

read_corner_libraries
read_db $layout_dir/12_clip_netlist.odb
read_mode_constraints 1
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# GLOBAL ROUTE OF THE TOUCHED NETS
# Only the nets that the netlist change created or rewired lose their
# wires and guides; every other net keeps its detailed route.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set touched [split [string trim [read [open $layout_dir/reports/eco_touched_nets.txt]]] \n]
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
global_route -end_incremental -congestion_report_file $layout_dir/reports/13_congestion.rpt
foreach name $touched {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
        error "touched net $name got no route guides"
    }
}
estimate_parasitics -global_routing
set summary [list "setup and hold slack (ns) per scene, worst setup/hold" [slack_summary "routed"]]

# REPAIR OF THE NEW LOGIC
# The worst paths through the new cells and registers are timed in every
# scene. Only if one misses are the new cells and the touched nets opened
# to repair, with every other cell and net held.
set new_cells [get_cells {eco_clip_* *clip_flag_q* *clear_seen* *clear_toggle_q* *clear_mask_q*}]
set new_pins [get_pins -of_objects $new_cells]

proc new_logic_slack {pins} {
    set worst {}
    foreach scene [get_scenes] {
        foreach kind {max min} {
            set slack 1e9
            foreach path [find_timing_paths -through $pins -path_delay $kind -group_path_count 1 -scenes [get_name $scene]] {
                set slack [expr {min($slack, [get_property $path slack])}]
            }
            if {$slack == 1e9} {
                error "no $kind path through the new logic in scene [get_name $scene]"
            }
            dict set worst [get_name $scene] $kind $slack
        }
    }
    return $worst
}

proc slack_line {label worst} {
    set line [format "%-12s" $label]
    dict for {scene kinds} $worst {
        append line [format "  %s %.3f/%.3f" $scene [dict get $kinds max] [dict get $kinds min]]
    }
    return $line
}

set worst [new_logic_slack $new_pins]
lappend summary [slack_line "new logic" $worst]
set misses 0
dict for {scene kinds} $worst {
    if {[dict get $kinds max] < 0 || [dict get $kinds min] < $hold_margin} {
        incr misses
    }
}
if {$misses > 0} {
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch $new_cells
    unset_dont_touch [get_nets [lmap name $touched {string map {\\ {}} $name}]]
    repair_timing -setup -setup_margin 0
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    lappend summary [slack_line "repaired" [new_logic_slack [get_pins -of_objects [get_cells {eco_clip_* *clip_flag_q* *clear_seen* *clear_toggle_q* *clear_mask_q* rebuffer* hold*}]]]]
} else {
    lappend summary "no scene misses on the new logic, so nothing is repaired"
}
lappend summary [slack_summary "whole block"]

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/reports/13_route_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# FILL
filler_placement $fill_cells
global_connect

set channel [open $layout_dir/reports/13_clip_route.rpt w]
puts $channel [join $summary \n]
puts $channel [format "cell area %.1f um2" [cell_area]]
close $channel
check_antennas -report_file $layout_dir/reports/13_antennas.rpt
write_db $layout_dir/13_clip_route.odb
