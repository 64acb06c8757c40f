# PORT GROUPS OF A FINISHED DATABASE
# Works out the scan group of every port from a final database, the way
# the scan stage does from the placed one, and compares the result with
# the groups file that the level's test modes read. A port's group is the
# group that holds most of the scan flops it reaches: forward from an
# input, backward from an output, through any logic but flops, clock
# gates and macros. A flop's group is its chain's, from the committed
# scan chain description. A port that reaches no flop takes the group of
# its pin's place, from the cuts that the scan stage reported. scan_in
# and scan_out ports belong to the group of their chain.
#
# Environment: LAYOUT_DIR (for the report), PORT_GROUPS_DB (the database),
# PORT_GROUPS_CHAINS (the scan chain description), PORT_GROUPS_CUTS (the
# scan stage's report with the cuts), PORT_GROUPS_FILE (the groups file
# to compare with), PORT_GROUPS_OUT (the folder for the groups worked out
# and the report). Any port whose group differs, a flop that is on no
# chain, or a file that cannot be read, fails the run.

set start_time [clock milliseconds]
set failures 0
proc fail {message} {
    puts "ERROR: $message"
    incr ::failures
}
foreach name {PORT_GROUPS_DB PORT_GROUPS_CHAINS PORT_GROUPS_CUTS PORT_GROUPS_FILE PORT_GROUPS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
foreach name {PORT_GROUPS_DB PORT_GROUPS_CHAINS PORT_GROUPS_CUTS PORT_GROUPS_FILE} {
    if {![file isfile $::env($name)]} {
        puts "ERROR: $::env($name) is missing"
        exit 1
    }
}
set out_dir $::env(PORT_GROUPS_OUT)
file mkdir $out_dir

read_db $::env(PORT_GROUPS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS
# Names are compared without the database's escapes.
proc plain {name} {
    return [string map {\\ {}} $name]
}
array set group_of {}
set chain_group -1
set stream [open $::env(PORT_GROUPS_CHAINS)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*group\s+(\d+)\s*$} $line -> g]} {
        set chain_group $g
    } elseif {[regexp {^\s*\d+\s+[01]\s+(sg13g2_\S+)\s+(\S+)\s*$} $line -> master name]} {
        if {$chain_group < 0} {
            puts "ERROR: $::env(PORT_GROUPS_CHAINS): a cell before any chain's group: $line"
            exit 1
        }
        set group_of($name) $chain_group
    }
}
close $stream
if {[array size group_of] == 0} {
    puts "ERROR: $::env(PORT_GROUPS_CHAINS) lists no scan cells"
    exit 1
}

# CUTS
set cuts {}
set stream [open $::env(PORT_GROUPS_CUTS)]
while {[gets $stream line] >= 0} {
    if {[regexp {^cut x ([\d.]+) um .*west cut y ([\d.]+) um .*east cut y ([\d.]+) um} $line -> cut_x cut_west cut_east]} {
        set cuts [list $cut_x $cut_west $cut_east]
    }
}
close $stream
if {[llength $cuts] != 3} {
    puts "ERROR: $::env(PORT_GROUPS_CUTS) gives no cuts"
    exit 1
}
lassign $cuts cut_x cut_west cut_east
proc region_of_point {x y} {
    if {$x < $::cut_x} {
        return [expr {$y < $::cut_west ? 0 : 1}]
    }
    return [expr {$y < $::cut_east ? 2 : 3}]
}

# FLOPS
set flop_count 0
set unchained {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        incr flop_count
        if {![info exists group_of([plain [$inst getName]])]} {
            lappend unchained [plain [$inst getName]]
        }
    }
}
if {[llength $unchained] > 0} {
    fail "[llength $unchained] scan flops are on no chain of the description, first [lrange $unchained 0 4]"
}
if {$flop_count != [array size group_of]} {
    fail "the database holds $flop_count scan flops and the description [array size group_of]"
}

# CONES
proc cone_flops {net direction} {
    set seen [dict create $net 1]
    set queue [list $net]
    set flops {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "forward" && ![$iterm isInputSignal]} {
                continue
            }
            if {$direction eq "backward" && ![$iterm isOutputSignal]} {
                continue
            }
            if {[string match sg13g2_sdfrbp* [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    lappend flops $inst
                }
                continue
            }
            if {[$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [dict exists $seen $other_net]} {
                    continue
                }
                if {($direction eq "forward" && [$other isOutputSignal]) ||
                    ($direction eq "backward" && [$other isInputSignal])} {
                    dict set seen $other_net 1
                    lappend queue $other_net
                }
            }
        }
    }
    return $flops
}

set clock_ports {clk_core clk_cfg scan_clk0 scan_clk1 scan_clk2 scan_clk3}
foreach g {0 1 2 3} {
    set group_inputs($g) {}
    set group_outputs($g) {}
}
set by_location {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $clock_ports $name] >= 0 || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind n]} {
        set g [expr {$n / 2}]
    } else {
        set net [$bterm getNet]
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
        set votes {0 0 0 0}
        if {$net ne "NULL"} {
            foreach flop [cone_flops $net $direction] {
                set flop_group $group_of([plain [$flop getName]])
                lset votes $flop_group [expr {[lindex $votes $flop_group] + 1}]
            }
        }
        set best [lindex [lsort -integer -decreasing $votes] 0]
        if {$best == 0} {
            set box [$bterm getBBox]
            set g [region_of_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            lappend by_location $name
        } else {
            set g [lsearch -exact $votes $best]
        }
    }
    set group_found($name) $g
    if {[$bterm getIoType] eq "INPUT"} {
        lappend group_inputs($g) $name
    } else {
        lappend group_outputs($g) $name
    }
}

set found_file $out_dir/scan_groups_found.sdc
set stream [open $found_file w]
puts $stream "# Written by flow/port_groups.tcl from $::env(PORT_GROUPS_DB) and $::env(PORT_GROUPS_CHAINS)."
foreach g {0 1 2 3} {
    puts $stream "set scan_group_inputs($g) {[lsort -dictionary $group_inputs($g)]}"
    puts $stream "set scan_group_outputs($g) {[lsort -dictionary $group_outputs($g)]}"
}
close $stream

# COMPARISON
namespace eval given {}
namespace eval given {
    source $::env(PORT_GROUPS_FILE)
}
array set group_given {}
foreach g {0 1 2 3} {
    foreach kind {inputs outputs} {
        if {![info exists given::scan_group_${kind}($g)]} {
            puts "ERROR: $::env(PORT_GROUPS_FILE) sets no scan_group_${kind}($g)"
            exit 1
        }
        foreach name [set given::scan_group_${kind}($g)] {
            set group_given($name) $g
        }
    }
}
set differ {}
foreach name [lsort -dictionary [array names group_found]] {
    if {![info exists group_given($name)]} {
        lappend differ "$name: group $group_found($name) in the database, none in the file"
    } elseif {$group_given($name) != $group_found($name)} {
        lappend differ "$name: group $group_found($name) in the database, $group_given($name) in the file"
    }
}
foreach name [lsort -dictionary [array names group_given]] {
    if {![info exists group_found($name)]} {
        lappend differ "$name: in the file, not a signal port of the database"
    }
}

set report [open $out_dir/port_groups.rpt w]
foreach channel [list stdout $report] {
    puts $channel "PORT GROUPS of $::env(PORT_GROUPS_DB)"
    puts $channel "chains from $::env(PORT_GROUPS_CHAINS), cuts from $::env(PORT_GROUPS_CUTS)"
    puts $channel [format "cut x %.1f um, west cut y %.1f um, east cut y %.1f um" $cut_x $cut_west $cut_east]
    puts $channel "scan flops: $flop_count in the database, [array size group_of] on the chains"
    foreach g {0 1 2 3} {
        puts $channel [format "group %d  ports %d in %d out" $g [llength $group_inputs($g)] [llength $group_outputs($g)]]
    }
    puts $channel "ports grouped by location, reaching no flop: [llength $by_location] ([lsort -dictionary $by_location])"
    puts $channel "compared with $::env(PORT_GROUPS_FILE): [array size group_found] ports, [llength $differ] differ"
    foreach line $differ {
        puts $channel "  $line"
    }
    puts $channel [format "port_groups: %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
}
close $report

if {[llength $differ] > 0} {
    fail "[llength $differ] ports have another group in the database than in $::env(PORT_GROUPS_FILE)"
}
if {$failures > 0} {
    puts "ERROR: port_groups found $failures faults"
    exit 1
}
puts "port_groups: the groups of $::env(PORT_GROUPS_DB) equal $::env(PORT_GROUPS_FILE)"
