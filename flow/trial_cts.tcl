source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set trial_dir $layout_dir/trial_cts
file mkdir $trial_dir

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_db $layout_dir/6_placed.odb
read_sdc constraints/func.sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# A trial only: the tree is built on a copy, which never goes back into
# the flow, to measure insertion delay against the limit before routing.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options
detailed_placement

# The flow's balance stage delays the short cfg tree to the core tree's
# mean; the trial does the same, so that its gap is the one the flow
# keeps.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
source flow/clock_branches.tcl
pad_cfg_tree [ord::get_db_block]
detailed_placement
estimate_parasitics -placement

# INSERTION DELAY
report_cts -out_file $trial_dir/cts.rpt
report_clock_latency > $trial_dir/clock_latency.rpt
report_clock_skew > $trial_dir/clock_skew.rpt

set faults 0
set summary [open $trial_dir/insertion_delay.rpt w]
foreach clock {clk_core clk_cfg} {
    set latest 0.0
    set total 0.0
    set count 0
    set stopped 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        # A register whose clock the mode holds constant has no arrival.
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) > 1e6} {
            incr stopped
            continue
        }
        set latest [expr {max($latest, $arrival)}]
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        puts "ERROR: no register clock pins on $clock"
        incr faults
        continue
    }
    set mean [expr {$total / $count}]
    set mean_of($clock) $mean
    set verdict [expr {$latest <= $insertion_limit ? "met" : "missed"}]
    puts $summary [format "%-9s sinks %6d  stopped %4d  mean %.3f ns  latest %.3f ns  limit %.3f ns  %s" \
        $clock $count $stopped $mean $latest $insertion_limit $verdict]
    if {$verdict eq "missed"} {
        incr faults
    }
}
if {[info exists mean_of(clk_core)] && [info exists mean_of(clk_cfg)]} {
    set gap [expr {$mean_of(clk_cfg) - $mean_of(clk_core)}]
    set verdict [expr {abs($gap) <= $cfg_match_limit ? "met" : "missed"}]
    puts $summary [format "clk_cfg mean minus clk_core mean %.3f ns  limit %.2f ns  %s" $gap $cfg_match_limit $verdict]
    if {$verdict eq "missed"} {
        incr faults
    }
}

# OUTPUT REGISTERS
# Sign-off times the ports against each clock's mean arrival, so an output
# register later than the mean loses that much of its output budget and
# an earlier one gains it. The latest register behind each clock's outputs.
foreach clock {clk_core clk_cfg} {
    if {![info exists mean_of($clock)]} {
        continue
    }
    set worst ""
    set latest -1.0e9
    set count 0
    foreach port [get_ports -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only -only_cells] {
            foreach clock_pin [get_pins -quiet -of_objects $pin -filter "is_clock"] {
                set clocks [get_property -quiet $clock_pin clocks]
                if {[lsearch -exact [get_name $clocks] $clock] < 0} {
                    continue
                }
                set arrival [get_property $clock_pin arrival_max_rise]
                if {abs($arrival) > 1e6} {
                    continue
                }
                incr count
                if {$arrival > $latest} {
                    set latest $arrival
                    set worst "[get_full_name $pin] to [get_name $port]"
                }
            }
        }
    }
    if {$count == 0} {
        puts $summary "$clock output registers: none"
        continue
    }
    puts $summary [format "%-9s output registers %4d  latest %.3f ns, %+.3f ns against the mean (%s)" \
        $clock $count $latest [expr {$latest - $mean_of($clock)}] $worst]
}
close $summary

write_db $trial_dir/trial_cts.odb
if {$faults > 0} {
    exit 1
}
