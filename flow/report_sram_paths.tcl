# SRAM READ AND WRITE PATHS
# For each SRAM, on a routed database with a sign-off run's parasitics at
# one corner: the clock lead of its port clocks (A_CLK, B_CLK; the BIST
# clocks are not the functional ones) against the clk_core register mean, and the worst slack of four path kinds at that lead:
#   read setup   from its data outputs (the lead adds to it)
#   read hold    from its data outputs (the lead takes from it)
#   write setup  into its data, address and control pins, the
#                accumulator's B_DIN among them (the lead takes from it)
#   write hold   into the same pins (the lead adds to it)
# Each slack moves one for one with the lead, so each bounds the lead:
# a read or a write hold gives a least lead, the other two a greatest.
# The report ends on the window that all ten SRAMs allow at this corner;
# the plan takes the grade's window from the slow and fast reports.
source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set corner $::env(PATHS_CORNER)
set spef $::env(PATHS_SPEF)
set report $layout_dir/reports/sram_paths_$corner.rpt

source flow/scenes.tcl
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $layout_dir/final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc worst_slack {paths} {
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc shown {value} {
    return [expr {$value eq "" ? "none" : [format %.3f $value]}]
}

source flow/clock_branches.tcl
set arrivals [register_arrivals clk_core]
set mean [mean $arrivals]

set least_bound -1.0e9
set greatest_bound 1.0e9
set least_name ""
set greatest_name ""
proc bound {kind path name lead slack} {
    if {$slack eq ""} {
        return
    }
    if {$kind eq "least"} {
        set value [expr {$lead - $slack}]
        if {$value > $::least_bound} {
            set ::least_bound $value
            set ::least_name "$path of $name"
        }
    } else {
        set value [expr {$lead + $slack}]
        if {$value < $::greatest_bound} {
            set ::greatest_bound $value
            set ::greatest_name "$path of $name"
        }
    }
}

set channel [open $report w]
puts $channel "SRAM paths, func mode, $corner corner, parasitics $spef"
puts $channel [format "clk_core register mean %.3f ns over %d registers" $mean [llength $arrivals]]
puts $channel [format "%-20s %7s %11s %11s %11s %11s" sram lead read_setup read_hold write_setup write_hold]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] == 0} {
    error "no SRAM in $layout_dir/final.odb"
}
foreach macro $macros {
    set name [get_full_name $macro]
    set clock_pins [get_pins -of_objects $macro -filter "direction == input"]
    set leads {}
    set inputs {}
    foreach pin $clock_pins {
        set pin_name [get_name $pin]
        if {$pin_name in {A_CLK B_CLK}} {
            lappend leads [expr {$mean - [pin_arrival $pin]}]
        } elseif {![string match *CLK $pin_name]} {
            lappend inputs $pin
        }
    }
    if {[llength $leads] == 0} {
        error "$name has no A_CLK or B_CLK"
    }
    # The smaller lead of the two ports is the one the read and write
    # bounds are set against.
    set lead [tcl::mathfunc::min {*}$leads]
    set outputs [get_pins -quiet -of_objects $macro -filter "direction == output"]
    set read_setup [worst_slack [find_timing_paths -path_delay max -through $outputs -sort_by_slack -group_path_count 1]]
    set read_hold [worst_slack [find_timing_paths -path_delay min -through $outputs -sort_by_slack -group_path_count 1]]
    set write_setup [worst_slack [find_timing_paths -path_delay max -to $inputs -sort_by_slack -group_path_count 1]]
    set write_hold [worst_slack [find_timing_paths -path_delay min -to $inputs -sort_by_slack -group_path_count 1]]
    bound least "read setup" $name $lead $read_setup
    bound least "write hold" $name $lead $write_hold
    bound greatest "read hold" $name $lead $read_hold
    bound greatest "write setup" $name $lead $write_setup
    puts $channel [format "%-20s %7.3f %11s %11s %11s %11s" $name $lead [shown $read_setup] [shown $read_hold] \
        [shown $write_setup] [shown $write_hold]]
}
puts $channel [format "lead window at $corner: %.3f ns (%s) to %.3f ns (%s); the settings hold %.2f to %.2f ns" \
    $least_bound $least_name $greatest_bound $greatest_name $sram_lead_min $sram_lead_max]
close $channel
puts "report_sram_paths: $report"
