source flow/settings.tcl
source flow/scenes.tcl
set database $::env(FANOUT_DB)
set nets_file $::env(FANOUT_NETS)
set report $::env(FANOUT_REPORT)
set signoff_limit $::env(FANOUT_SIGNOFF_LIMIT)

# LIMITS
# The kit gives no output pin a max_fanout of its own, so the library
# default holds every driver, clock buffers included. A pin limit would
# need this script to read it, so the run stops on one.
set liberty_limit ""
foreach lib [list $slow_cell_lib $fast_cell_lib] {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {![regexp {default_max_fanout\s*:\s*([0-9.]+)\s*;} $text -> value]} {
        puts "ERROR: $lib gives no default_max_fanout"
        exit 1
    }
    if {[regexp {\n\s*max_fanout\s*:} $text]} {
        puts "ERROR: $lib gives a pin its own max_fanout, which this report does not read"
        exit 1
    }
    if {$liberty_limit eq "" || $value < $liberty_limit} {
        set liberty_limit $value
    }
}
set clock_limit $liberty_limit
set clock_source "Liberty default_max_fanout"
if {$signoff_limit eq ""} {
    set signal_limit $liberty_limit
    set signal_source "Liberty default_max_fanout, the limits set no max_fanout"
} elseif {$signoff_limit < $liberty_limit} {
    set signal_limit $signoff_limit
    set signal_source "max_fanout of the limits"
} else {
    set signal_limit $liberty_limit
    set signal_source "Liberty default_max_fanout, below the limits' $signoff_limit"
}

# NET LIST
set stream [open $nets_file]
set names {}
set line_number 0
foreach line [split [read $stream] \n] {
    incr line_number
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {[llength [split $name " \t"]] != 1} {
        puts "ERROR: $nets_file line $line_number is not one net name: $line"
        exit 1
    }
    lappend names $name
}
close $stream
if {[llength $names] == 0} {
    puts "ERROR: $nets_file lists no net"
    exit 1
}

# CLOCK NETS
# A net is a clock net if it carries a clock in any mode.
read_corner_libraries
read_db $database
read_mode_constraints 1
set block [ord::get_db_block]
foreach mode $timing_modes {
    set_mode $mode
    foreach net [sta::find_all_clk_nets] {
        set is_clock([get_full_name $net]) 1
    }
}
set_mode [lindex $timing_modes 0]
if {[array size is_clock] == 0} {
    puts "ERROR: no clock net found in any mode"
    exit 1
}

# FANOUT
# Every input pin on the net counts, and every output port, except the
# antenna diodes, which sign-off leaves out of fanout too.
set rows {}
set over 0
set clock_count 0
set largest 0
foreach name $names {
    # The database escapes bus brackets, and the list may or may not.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]]
    }
    if {$net eq "NULL"} {
        puts "ERROR: net $name of $nets_file is not in the database"
        exit 1
    }
    if {[$net getSigType] in {POWER GROUND}} {
        puts "ERROR: net $name is a supply net"
        exit 1
    }
    set sinks 0
    set diodes 0
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[[$inst getMaster] getName] eq $antenna_cell} {
            incr diodes
        } else {
            incr sinks
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr sinks
        } else {
            lappend drivers "port [$bterm getName]"
        }
    }
    if {[llength $drivers] != 1} {
        puts "ERROR: net $name has [llength $drivers] drivers"
        exit 1
    }
    set key [$net getName]
    if {[info exists is_clock($key)]} {
        set kind clock
        set limit $clock_limit
        incr clock_count
    } else {
        set kind signal
        set limit $signal_limit
    }
    set verdict [expr {$sinks <= $limit ? "met" : "over"}]
    if {$verdict eq "over"} {
        incr over
    }
    if {$sinks > $largest} {
        set largest $sinks
    }
    lappend rows [format "%-48s %-6s %6d %6g %6d  %-5s %s" $key $kind $sinks $limit $diodes $verdict [lindex $drivers 0]]
}

# REPORT
set channel [open $report w]
puts $channel "fanout of the nets in $nets_file, database $database"
puts $channel "limit on clock nets $clock_limit ($clock_source)"
puts $channel "limit on other nets $signal_limit ($signal_source)"
puts $channel ""
puts $channel [format "%-48s %-6s %6s %6s %6s  %-5s %s" net kind fanout limit diodes state driver]
puts $channel [join $rows \n]
puts $channel ""
puts $channel "eco fanout: [llength $names] nets, $clock_count of them clock nets, largest fanout $largest, $over over the limit"
close $channel
if {$over > 0} {
    puts "ERROR: $over nets over the fanout limit"
    exit 1
}
