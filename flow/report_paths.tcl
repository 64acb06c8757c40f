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
