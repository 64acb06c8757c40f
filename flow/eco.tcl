source flow/settings.tcl
source flow/scenes.tcl
source flow/clock_branches.tcl
set layout_dir $::env(LAYOUT_DIR)

# SRAM LEAD ON EXTRACTED ROUTES
# Routing moves the SRAM leads by some tens of picoseconds against the
# placement estimates, so a branch that leaves its window is mended here.
# Only clk_core is loaded, as in the balance stage.
read_corner_libraries
read_db $layout_dir/10_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

proc branch_pads {block leaf} {
    set pads {}
    set net [[[$block findInst $leaf] findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clock_sram_pad* [$driver getName]]} {
            return $pads
        }
        lappend pads [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
}

# Each edit is tried on placement estimates, and the change it makes there
# is added to the extracted lead to choose between edits: other sizes for
# the branch's pads and its SRAM buffer, a new pad of each size, or one
# pad taken out. A pad is tried out by moving its loads onto its input
# net and back.
proc branch_lead {block macro} {
    return [expr {[mean [register_arrivals clk_core]] - [macro_arrival $macro]}]
}

proc try_edit {block macro edit} {
    lassign $edit kind name size
    if {$kind eq "swap"} {
        set inst [$block findInst $name]
        set previous [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set lead [branch_lead $block $macro]
        $inst swapMaster $previous
    } elseif {$kind eq "bypass"} {
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        set loads {}
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input_net
        }
        estimate_parasitics -placement
        set lead [branch_lead $block $macro]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output_net
        }
    } else {
        lassign [iterm_xy [[$block findInst $name] findITerm A]] x y
        set pad [insert_buffer -buffer_cell $size -load_pins [get_pins $name/A] \
            -location [list $x $y] -buffer_name clock_sram_trial -net_name clock_sram_trial_net]
        estimate_parasitics -placement
        set lead [branch_lead $block $macro]
        remove_buffers [get_name $pad]
    }
    return $lead
}

proc apply_edit {block edit} {
    lassign $edit kind name size
    if {$kind eq "swap"} {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $size]
    } elseif {$kind eq "bypass"} {
        remove_buffers [get_cells $name]
    } else {
        lassign [iterm_xy [[$block findInst $name] findITerm A]] x y
        insert_buffer -buffer_cell $size -load_pins [get_pins $name/A] \
            -location [list $x $y] -buffer_name clock_sram_pad -net_name clock_sram_pad_net
    }
}

set core_mean [mean [register_arrivals clk_core]]
array set extracted {}
foreach entry [branch_leaves $block] {
    lassign $entry macro leaf
    set extracted($macro) [expr {$core_mean - [macro_arrival $macro]}]
}
estimate_parasitics -placement
set aim [expr {($sram_lead_min + $sram_lead_max) / 2.0}]
set edits {}
foreach entry [branch_leaves $block] {
    lassign $entry macro leaf
    set lead $extracted($macro)
    if {$lead >= $sram_lead_min + $eco_lead_margin && $lead <= $sram_lead_max - $eco_lead_margin} {
        continue
    }
    set base [branch_lead $block $macro]
    set candidates {}
    foreach name [concat [branch_pads $block $leaf] [list $leaf]] {
        foreach size $sram_pad_buffers {
            if {$size ne [[[$block findInst $name] getMaster] getName]} {
                lappend candidates [list swap $name $size]
            }
        }
    }
    foreach size $sram_pad_buffers {
        lappend candidates [list pad $leaf $size]
    }
    foreach name [branch_pads $block $leaf] {
        lappend candidates [list bypass $name {}]
    }
    set best ""
    set best_lead $lead
    foreach candidate $candidates {
        set predicted [expr {$lead + [try_edit $block $macro $candidate] - $base}]
        if {abs($predicted - $aim) < abs($best_lead - $aim)} {
            set best $candidate
            set best_lead $predicted
        }
    }
    estimate_parasitics -placement
    if {$best ne ""} {
        apply_edit $block $best
        estimate_parasitics -placement
    }
    lappend edits [list $macro $lead [expr {$best eq "" ? "no edit helps" : "$best, foreseen lead [format %.3f $best_lead] ns"}]]
}

set channel [open $layout_dir/reports/11_eco.rpt w]
puts $channel [format "clk_core mean %.3f ns on extracted routes" $core_mean]
foreach edit $edits {
    lassign $edit macro lead action
    puts $channel [format "%-20s lead %.3f ns  %s" $macro $lead $action]
}

# REROUTE
# Fillers make room for the changed cells, and only the nets whose pins
# moved are routed again.
if {[llength $edits] > 0} {
    remove_fillers
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $layout_dir/reports/11_eco_drc.rpt -or_seed $route_seed \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
    filler_placement $fill_cells
    global_connect
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    set core_mean [mean [register_arrivals clk_core]]
    puts $channel [format "after the edits: clk_core mean %.3f ns" $core_mean]
    foreach entry [branch_leaves $block] {
        lassign $entry macro leaf
        puts $channel [format "%-20s lead %.3f ns" $macro [expr {$core_mean - [macro_arrival $macro]}]]
    }
}
close $channel
check_antennas -report_file $layout_dir/reports/11_antennas.rpt
write_db $layout_dir/11_eco.odb
