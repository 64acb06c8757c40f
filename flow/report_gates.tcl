source flow/settings.tcl
source flow/scenes.tcl
set layout_dir $::env(LAYOUT_DIR)
set database $::env(GATES_DB)
set mode $::env(GATES_MODE)
set corner $::env(GATES_CORNER)
set parasitics $::env(GATES_PARASITICS)
set report $::env(GATES_REPORT)

# One mode and one corner a session, as the path reports are timed.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$parasitics eq "placement"} {
    source $rc_script
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

# ENABLE CHECKS
# Every clock gate of the RTL, not the clock muxes of the tree: setup and
# hold slack of its enable against the clock at its latch, and the lead of
# its clock pin over the mean arrival of the registers below it.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *u_icg [$inst getName]]} {
        lappend gates [$inst getName]
    }
}
set gates [lsort $gates]
if {[llength $gates] == 0} {
    puts "ERROR: no clock gates in $database"
    exit 1
}

proc worst_slack {pin delay} {
    set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc register_mean {gclk_pin} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $gclk_pin]] {
        lappend arrivals {*}[leaf_arrivals $pin]
    }
    if {[llength $arrivals] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# The registers below a gate sit behind the leaf buffers of its net.
proc leaf_arrivals {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin direction] ne "input"} {
        return {}
    }
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set arrivals {}
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            foreach load [get_pins -of_objects [get_nets -of_objects $output]] {
                lappend arrivals {*}[leaf_arrivals $load]
            }
        }
        return $arrivals
    }
    if {[get_property $pin is_clock]} {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            return [list $arrival]
        }
    }
    return {}
}

set channel [open $report w]
puts $channel "clock gate enables, $mode mode, $corner corner, parasitics $parasitics"
puts $channel [format "%-58s %9s %9s %9s %9s" gate setup hold clock registers]
set worst_setup ""
set worst_hold ""
set unclocked 0
foreach gate $gates {
    set enable [get_pins $gate/GATE]
    set setup [worst_slack $enable max]
    set hold [worst_slack $enable min]
    set clock [get_property [get_pins $gate/CLK] arrival_max_rise]
    set mean [register_mean [get_pins $gate/GCLK]]
    if {$setup eq "" || $hold eq ""} {
        incr unclocked
    }
    foreach {name value} [list worst_setup $setup worst_hold $hold] {
        if {$value ne "" && ([set $name] eq "" || $value < [set $name])} {
            set $name $value
        }
    }
    puts $channel [format "%-58s %9s %9s %9s %9s" $gate \
        [expr {$setup eq "" ? "untimed" : [format %.3f $setup]}] \
        [expr {$hold eq "" ? "untimed" : [format %.3f $hold]}] \
        [expr {$clock eq "" || $clock eq "INF" ? "-" : [format %.3f $clock]}] \
        [expr {$mean eq "" ? "-" : [format %.3f $mean]}]]
}
puts $channel [format "gates %d, worst setup %s ns, worst hold %s ns, untimed %d" [llength $gates] $worst_setup $worst_hold $unclocked]
close $channel
