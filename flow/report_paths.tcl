source flow/settings.tcl
source flow/scenes.tcl
set layout_dir $::env(LAYOUT_DIR)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set spef $::env(PATHS_SPEF)
set report $layout_dir/reports/paths_${mode}_$corner.rpt

# One mode and one corner a session, on the sign-off run's parasitics, so
# that no latency or delay of another corner or mode mixes in.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $layout_dir/final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set channel [open $report w]
puts $channel "$mode mode, $corner corner, parasitics $spef"
close $channel

# WORST PATHS
if {$corner eq "slow"} {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
}
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report

# BETWEEN THE FUNCTIONAL CLOCKS
# Worst setup and hold slack each way between registers of clk_core and of
# clk_cfg, which are timed as related clocks, into a report of their own.
# The port budgets name these clocks too, so paths from or to a port are
# passed over. Both ways carry commands and register reads, so a direction
# without such a path stops the run.
if {$mode eq "func"} {
    set domains_report $layout_dir/reports/paths_core_cfg_$corner.rpt
    set channel [open $domains_report w]
    puts $channel "worst slack (ns) between clk_core and clk_cfg, func mode, $corner corner, parasitics $spef"
    puts $channel [format "%-20s %10s %10s" launch/capture setup hold]
    set faults 0
    set worst_paths {}
    foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
        set row [format "%-20s" "$launch/$capture"]
        foreach delay {max min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
                              -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
                set start [get_property $path startpoint]
                set end [get_property $path endpoint]
                if {![$start is_top_level_port] && ![$end is_top_level_port]} {
                    set worst $path
                    break
                }
            }
            if {$worst eq ""} {
                append row [format " %10s" none]
                incr faults
                continue
            }
            append row [format " %10.3f" [get_property $worst slack]]
            lappend worst_paths $delay [get_full_name $start] [get_full_name $end]
        }
        puts $channel $row
    }
    close $channel
    foreach {delay start end} $worst_paths {
        report_checks -path_delay $delay -from [get_pins $start] -to [get_pins $end] \
            -fields {slew cap fanout} -digits 3 >> $domains_report
    }
    if {$faults > 0} {
        puts "ERROR: $faults checks between clk_core and clk_cfg have no path at the $corner corner"
        exit 1
    }
}

# HOLD BETWEEN SCAN GROUPS
# Worst hold slack from each launching group's scan clock to each
# capturing group's, rows launching and columns capturing.
if {$mode eq "shift"} {
    set channel [open $report a]
    puts $channel "\nworst hold slack (ns) between scan groups, $corner corner: row launches, column captures"
    puts $channel [format "%-10s %10s %10s %10s %10s" "" scan_clk0 scan_clk1 scan_clk2 scan_clk3]
    set faults 0
    foreach launch {0 1 2 3} {
        set row [format "%-10s" scan_clk$launch]
        foreach capture {0 1 2 3} {
            set paths [find_timing_paths -path_delay min -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture]]
            if {[llength $paths] == 0} {
                append row [format " %10s" none]
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            append row [format " %10.3f" $slack]
            if {$slack < 0} {
                incr faults
            }
        }
        puts $channel $row
    }
    close $channel
    foreach launch {0 1 2 3} {
        foreach capture {0 1 2 3} {
            if {$launch != $capture} {
                report_checks -path_delay min -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture] \
                    -format end >> $report
            }
        }
    }
}
