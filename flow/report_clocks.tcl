source flow/settings.tcl
source flow/scenes.tcl
source flow/clock_branches.tcl
set layout_dir $::env(LAYOUT_DIR)
set mode $::env(REPORT_MODE)
set report $layout_dir/reports/clocks_$mode.rpt

# One mode a session: the scan clocks' stagger would otherwise count into
# the functional arrivals. Latencies count from each clock's port.
read_corner_libraries
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $rc_script
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set faults 0
set channel [open $report w]
puts $channel "clock insertion delay at the slow corner, $mode mode, extracted routes (ns)"

foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set source [pin_arrival [get_ports $clock]]
    set arrivals [register_arrivals $clock]
    if {$source eq "" || [llength $arrivals] == 0} {
        puts "ERROR: $clock has no arrivals"
        incr faults
        continue
    }
    set latencies [lmap arrival $arrivals { expr {$arrival - $source} }]
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set mean_of($clock) [mean $latencies]
    set verdict [expr {$latest <= $insertion_limit ? "met" : "missed"}]
    puts $channel [format "%-10s registers %5d  mean %.3f  earliest %.3f  latest %.3f  spread %.3f  limit %.1f  %s" \
        $clock [llength $latencies] $mean_of($clock) $earliest $latest [expr {$latest - $earliest}] $insertion_limit $verdict]
    if {$verdict eq "missed"} {
        incr faults
    }
}

if {$mode eq "func" && [info exists mean_of(clk_core)] && [info exists mean_of(clk_cfg)]} {
    set gap [expr {$mean_of(clk_cfg) - $mean_of(clk_core)}]
    set verdict [expr {abs($gap) <= $cfg_match_limit ? "met" : "missed"}]
    puts $channel [format "clk_cfg mean minus clk_core mean %.3f  limit %.2f  %s" $gap $cfg_match_limit $verdict]
    if {$verdict eq "missed"} {
        incr faults
    }
    set source [pin_arrival [get_ports clk_core]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin {A_CLK B_CLK} {
            set arrival [pin_arrival [get_pins [$inst getName]/$pin]]
            set lead [expr {$mean_of(clk_core) - ($arrival - $source)}]
            set verdict [expr {$lead >= $sram_lead_min && $lead <= $sram_lead_max ? "met" : "missed"}]
            lappend sram_lines [format "%-20s %-5s lead %.3f  window %.2f to %.2f  %s" \
                [$inst getName] $pin $lead $sram_lead_min $sram_lead_max $verdict]
            if {$verdict eq "missed"} {
                incr faults
            }
        }
    }
    puts $channel [join [lsort $sram_lines] \n]

    # Hold cells are named by the repair that adds them.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            set master [$inst getMaster]
            set hold_area [expr {$hold_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
            incr hold_count
        }
    }
    source flow/reports.tcl
    set share [expr {100.0 * $hold_area / [cell_area]}]
    set verdict [expr {$share <= $hold_area_limit_pct ? "met" : "missed"}]
    puts $channel [format "hold cells %d, %.1f um2, %.2f%% of cell area, limit %.1f%%  %s" \
        $hold_count $hold_area $share $hold_area_limit_pct $verdict]
    if {$verdict eq "missed"} {
        incr faults
    }

    # OUTPUT REGISTERS
    # Sign-off times the ports against each clock's mean arrival, so only
    # an output register later than the mean loses output budget, by the
    # difference. The latest register behind each clock's outputs.
    foreach clock {clk_core clk_cfg} {
        set source [pin_arrival [get_ports $clock]]
        set latest ""
        set worst ""
        set count 0
        foreach port [get_ports -filter "direction == output"] {
            foreach pin [get_fanin -to $port -startpoints_only -only_cells] {
                foreach clock_pin [get_pins -quiet -of_objects $pin -filter "is_clock"] {
                    if {[lsearch -exact [get_name [get_property -quiet $clock_pin clocks]] $clock] < 0} {
                        continue
                    }
                    set arrival [pin_arrival $clock_pin]
                    if {$arrival eq ""} {
                        continue
                    }
                    incr count
                    set latency [expr {$arrival - $source}]
                    if {$latest eq "" || $latency > $latest} {
                        set latest $latency
                        set worst "[get_full_name $pin] to [get_name $port]"
                    }
                }
            }
        }
        if {$count == 0} {
            puts "ERROR: no output register on $clock"
            incr faults
            continue
        }
        puts $channel [format "%-10s output registers %3d  latest %.3f  %+.3f against the mean  (%s)" \
            $clock $count $latest [expr {$latest - $mean_of($clock)}] $worst]
    }
}
close $channel
if {$faults > 0} {
    puts "ERROR: $faults clock figures missed"
    exit 1
}
