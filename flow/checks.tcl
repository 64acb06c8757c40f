# MACRO LOOKUP
# A macro is found under its wrapper's name, as the hierarchy or the
# flattened netlist spells it.
proc find_macro {block name} {
    foreach candidate [list $name/u_macro $name.u_macro $name] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            return $inst
        }
    }
    return ""
}

# MACRO PLACEMENT
# check_placement judges every cell, so before detailed placement the
# macros are held to the floorplan here: fixed, inside the core, on the
# manufacturing grid, clear of each other and in the planned orientation.
proc check_macros {macro_rows} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults 0
    set boxes {}

    foreach {row names orient} $macro_rows {
        foreach name $names {
            set inst [find_macro $block $name]
            if {$inst eq ""} {
                puts "ERROR: macro $name is missing"
                incr faults
                continue
            }
            set box [$inst getBBox]
            set label [$inst getName]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                puts "ERROR: $label is [$inst getPlacementStatus], not fixed"
                incr faults
            }
            if {[$inst getOrient] ne $orient} {
                puts "ERROR: $label is [$inst getOrient], row $row wants $orient"
                incr faults
            }
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                puts "ERROR: $label lies outside the core"
                incr faults
            }
            lassign [$inst getLocation] x y
            if {$x % $grid != 0 || $y % $grid != 0} {
                puts "ERROR: $label at ($x $y) is off the manufacturing grid"
                incr faults
            }
            foreach {other other_box} $boxes {
                if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                    [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                    puts "ERROR: $label overlaps $other"
                    incr faults
                }
            }
            lappend boxes $label [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set placed [expr {[llength $boxes] / 2}]
    set blocks 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr blocks
        }
    }
    if {$blocks != $placed} {
        puts "ERROR: the netlist has $blocks macros and the floorplan places $placed"
        incr faults
    }
    puts "check_macros: $placed macros, $faults faults"
    return $faults
}

# CONSTRAINT CHECK
# Every gap that check_setup finds is a fault, with one exception: a
# register whose clock the mode's case analysis holds constant (the scan
# observation flops in functional mode) is stopped, not unconstrained, and
# so is an endpoint that only such registers feed (the scan input behind
# one). These are counted in the report.
proc stopped_register {cell} {
    foreach clock_pin [get_pins -of_objects $cell] {
        if {[get_property $clock_pin is_register_clock]
            && [sta::pin_sim_logic_value $clock_pin] in {0 1}} {
            return 1
        }
    }
    return 0
}

proc stopped_clock {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        if {[stopped_register [get_cells -of_objects $pin]]} {
            return 1
        }
    } else {
        set pin [get_ports -quiet $name]
        if {[llength $pin] != 1} {
            return 0
        }
    }
    set sources [get_fanin -to $pin -startpoints_only]
    if {[llength $sources] == 0} {
        return 0
    }
    foreach source $sources {
        if {[$source is_top_level_port] || ![stopped_register [get_cells -of_objects $source]]} {
            return 0
        }
    }
    return 1
}

proc check_constraints {report} {
    check_setup -verbose > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream

    set faults 0
    set stopped 0
    set section ""
    foreach line $lines {
        if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count section]} {
            continue
        }
        if {[regexp {^  (\S.*)$} $line -> name]} {
            if {$section in {"unclocked register/latch pins" "unconstrained endpoints"}
                && [stopped_clock $name]} {
                incr stopped
            } else {
                puts "ERROR: $section: $name"
                incr faults
            }
        }
    }

    set output [open $report a]
    puts $output "stopped clock pins and their endpoints: $stopped"
    close $output
    puts "check_constraints: $faults faults, $stopped pins of registers with a stopped clock"
    return $faults
}
