# SPEED SCREEN
# Times a routed database at the periods that CORE_PERIOD_NS and
# CFG_PERIOD_NS give (the functional constraints read them), on the
# parasitics of a sign-off run, at the slow corner, and lists every
# endpoint that fails setup, grouped by the unit that holds the endpoint
# (or the port) and by the domain of the path: core (clk_core to clk_core),
# cfg (clk_cfg to clk_cfg), core to cfg, cfg to core, and port paths of
# each clock. One mode and one corner a session.
#
# The same table classes the grade's own timing: SCREEN_SLACK lists every
# endpoint below that slack instead of below zero, and SCREEN_SPEF set to
# "placement" times a placed database on placement estimates with ideal
# clocks, as the placed report does.
source flow/settings.tcl
set db $::env(SCREEN_DB)
set spef $::env(SCREEN_SPEF)
set report $::env(SCREEN_REPORT)
set slack_limit 0.0
if {[info exists ::env(SCREEN_SLACK)] && $::env(SCREEN_SLACK) ne ""} {
    set slack_limit $::env(SCREEN_SLACK)
}
foreach name {CORE_PERIOD_NS CFG_PERIOD_NS} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not set"
        exit 1
    }
}

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_db $db
if {$spef eq "placement"} {
    read_sdc constraints/func.sdc
    source $rc_script
    estimate_parasitics -placement
} else {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
}

proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return "port [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    set first [lindex [split $name .] 0]
    return $first
}

# A path bound only by set_max_delay may have no clock at one end.
proc clock_name {clock} {
    if {$clock eq ""} {
        return unclocked
    }
    return [get_property $clock full_name]
}

proc port_group {name} {
    # Ports of a bus count as one group.
    regsub {\[[0-9]+\]$} $name {[*]} name
    return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
set groups [dict create]
set total 0
set endpoints [open [file rootname $report]_endpoints.txt w]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    set start_port [$start is_top_level_port]
    set end_port [$end is_top_level_port]
    if {$start_port} {
        set domain "input port to $capture"
        set unit "[unit_of $end] from [port_group [get_full_name $start]]"
    } elseif {$end_port} {
        set domain "$launch to output port"
        set unit "[unit_of $start] to [port_group [get_full_name $end]]"
    } elseif {$launch eq $capture} {
        set domain [string map {clk_ {}} $capture]
        set unit [unit_of $end]
    } else {
        set domain "[string map {clk_ {}} $launch] to [string map {clk_ {}} $capture]"
        set unit [unit_of $end]
    }
    set key [list $domain $unit]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack [get_full_name $start] [get_full_name $end]]
    }
    set entry [dict get $groups $key]
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    dict set groups $key $entry
    incr total
    puts $endpoints [format "%8.3f %-18s %s -> %s" $slack $domain [get_full_name $start] [get_full_name $end]]
}
close $endpoints

set channel [open $report w]
puts $channel "setup screen at clk_core $::env(CORE_PERIOD_NS) ns, clk_cfg $::env(CFG_PERIOD_NS) ns, func mode, slow corner"
puts $channel "database $db"
puts $channel "parasitics $spef"
puts $channel [format "endpoints under %.3f ns of slack: %d" $slack_limit $total]
puts $channel ""
puts $channel [format "%-18s %-44s %6s %8s  %s" domain unit count worst "worst path (start -> end)"]
set rows {}
dict for {key entry} $groups {
    lappend rows [concat $key $entry]
}
foreach row [lsort -real -index 3 $rows] {
    lassign $row domain unit count worst start end
    puts $channel [format "%-18s %-44s %6d %8.3f  %s -> %s" $domain $unit $count $worst $start $end]
}
close $channel

# The ten worst paths in full.
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
