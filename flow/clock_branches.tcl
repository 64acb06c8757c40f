# CLOCK ARRIVALS
# Arrivals are the latest over the loaded scenes, which is the slow corner.
proc pin_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
            continue
        }
        set arrival [pin_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

proc mean {values} {
    if {[llength $values] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc place_near {inst x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc iterm_xy {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# SRAM BRANCHES
proc detach_sram_clock_pins {block} {
    set detached {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin {A_CLK B_CLK} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                puts "ERROR: [$inst getName]/$pin has no clock net"
                exit 1
            }
            lappend detached [list [$inst getName] $pin [$net getName]]
            $iterm disconnect
        }
    }
    return $detached
}

# Each SRAM gets a clock mux of its own, fed from the trunks of clk_core
# and of its group's scan clock at the point that reaches it soonest, then
# a strong buffer, repeaters at most sram_repeater_step apart and a buffer
# beside its clock pins. From the group's mux, below the register tree's
# root, the far SRAMs could not be reached a whole nanosecond ahead.
proc new_clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc new_clock_buffer {block master name input output x y} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    place_near $inst $x $y
    return $inst
}

proc net_driver_xy {net} {
    foreach bterm [$net getBTerms] {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        lassign [$bterm getFirstPinLocation] found x y
        return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [get_ports [$bterm getName]]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [iterm_xy $iterm] x y
            return [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        }
    }
    return ""
}

# Nets from a clock port through the tree's buffers, up to the group muxes.
proc trunk_nets {block port} {
    set queue [list [[$block findBTerm $port] getNet]]
    set nets {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] >= 0
                && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

proc nearest_net {nets x y} {
    set best ""
    set best_distance 1e9
    foreach net $nets {
        if {![tap_allowed $net]} {
            continue
        }
        lassign [net_driver_xy $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# A tap keeps the fanout limit, and port nets stay with their port buffer.
proc tap_allowed {net} {
    return [expr {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] < $::clock_tap_fanout}]
}

proc soonest_net {nets x y} {
    set best ""
    set best_arrival 1e9
    foreach net $nets {
        if {![tap_allowed $net]} {
            continue
        }
        lassign [net_driver_xy $net] net_x net_y pin
        set arrival [pin_arrival $pin]
        if {$arrival eq ""} {
            set arrival 0.0
        }
        set guess [expr {$arrival + $::sram_wire_delay * (abs($net_x - $x) + abs($net_y - $y)) / 1000.0}]
        if {$guess < $best_arrival} {
            set best $net
            set best_arrival $guess
        }
    }
    return $best
}

# Where every trunk net already has its share of loads, a tap buffer goes
# on the trunk net with the fewest loads, beside its driver, and its output
# becomes a new trunk net. The block's trees never need one.
proc new_trunk_tap {block nets} {
    set best ""
    set fewest $::clock_cluster_size
    foreach net $nets {
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads < $fewest} {
            set best $net
            set fewest $loads
        }
    }
    if {$best eq ""} {
        puts "ERROR: no trunk net below the fanout limit for an SRAM tap"
        exit 1
    }
    set index 0
    while {[$block findInst clock_sram_tap$index] ne "NULL"} {
        incr index
    }
    lassign [net_driver_xy $best] x y
    set output [new_clock_net $block clock_sram_tap${index}_net]
    new_clock_buffer $block [[ord::get_db] findMaster $::sram_root_buffer] clock_sram_tap$index $best $output $x $y
    puts [format "SRAM tap buffer clock_sram_tap%d on %s at (%.1f, %.1f) um" $index [$best getName] $x $y]
    return $output
}

proc build_sram_branches {block detached} {
    set mux_master [[ord::get_db] findMaster $::sram_mux_cell]
    set root_master [[ord::get_db] findMaster $::sram_root_buffer]
    set leaf_master [[ord::get_db] findMaster $::sram_branch_buffer]
    array set pins_of {}
    array set net_of {}
    foreach entry $detached {
        lassign $entry inst_name pin net_name
        lappend pins_of($inst_name) $pin
        set net_of($inst_name) $net_name
    }
    set core_trunk [trunk_nets $block clk_core]

    foreach inst_name [lsort [array names pins_of]] {
        set macro [$block findInst $inst_name]
        set group_mux ""
        foreach iterm [[$block findNet $net_of($inst_name)] getITerms] {
            if {[$iterm isOutputSignal]} {
                set group_mux [$iterm getInst]
            }
        }
        if {$group_mux eq "" || ![regexp {^clock_mux_core_group(\d+)$} [$group_mux getName] -> group]} {
            puts "ERROR: $inst_name is not clocked from a core group mux"
            exit 1
        }
        set xs {}
        set ys {}
        foreach pin $pins_of($inst_name) {
            lassign [iterm_xy [$macro findITerm $pin]] x y
            lappend xs $x
            lappend ys $y
        }
        set end_x [mean $xs]
        set end_y [mean $ys]

        set core_tap [soonest_net $core_trunk $end_x $end_y]
        if {$core_tap eq ""} {
            set core_tap [new_trunk_tap $block $core_trunk]
            set core_trunk [trunk_nets $block clk_core]
        }
        lassign [net_driver_xy $core_tap] root_x root_y
        set scan_trunk [trunk_nets $block scan_clk$group]
        set scan_tap [nearest_net $scan_trunk $root_x $root_y]
        if {$scan_tap eq ""} {
            set scan_tap [new_trunk_tap $block $scan_trunk]
        }

        set stem clock_sram_[lindex [split $inst_name ./] 0]
        set mux [odb::dbInst_create $block $mux_master clock_mux_sram_[lindex [split $inst_name ./] 0]]
        [$mux findITerm A0] connect $core_tap
        [$mux findITerm A1] connect $scan_tap
        [$mux findITerm S] connect [[$group_mux findITerm S] getNet]
        set net [new_clock_net $block ${stem}_mux_net]
        [$mux findITerm X] connect $net
        place_near $mux $root_x $root_y
        $mux setDoNotTouch 1
        set next [new_clock_net $block ${stem}_root_net]
        new_clock_buffer $block $root_master ${stem}_root $net $next $root_x $root_y
        set net $next

        # Repeaters go along y first, then along x.
        set span_x [expr {$end_x - $root_x}]
        set span_y [expr {$end_y - $root_y}]
        set length [expr {abs($span_x) + abs($span_y)}]
        set count [expr {int(ceil($length / $::sram_repeater_step)) - 1}]
        for {set index 1} {$index <= $count} {incr index} {
            set along [expr {$length * $index / ($count + 1.0)}]
            if {$along <= abs($span_y)} {
                set x $root_x
                set y [expr {$root_y + ($span_y < 0 ? -$along : $along)}]
            } else {
                set y $end_y
                set rest [expr {$along - abs($span_y)}]
                set x [expr {$root_x + ($span_x < 0 ? -$rest : $rest)}]
            }
            set next [new_clock_net $block ${stem}_repeater${index}_net]
            new_clock_buffer $block $root_master ${stem}_repeater$index $net $next $x $y
            set net $next
        }

        set branch [new_clock_net $block ${stem}_net]
        new_clock_buffer $block $leaf_master $stem $net $branch $end_x $end_y
        foreach pin $pins_of($inst_name) {
            [$macro findITerm $pin] connect $branch
        }
    }
}

# Each SRAM branch that is early by more than sram_even_step against the
# target arrival gets small buffers ahead of its SRAM buffer, and a buffer
# that takes it past the latest arrival allowed is taken out again. The branches are evened
# out on the latest one first, and brought to the window's centre after
# the register trees are padded.
proc branch_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set driver [[[$inst findITerm A_CLK] getNet] getName]
            foreach iterm [[$block findNet $driver] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves [list [$inst getName] [[$iterm getInst] getName]]
                }
            }
        }
    }
    return $leaves
}

proc macro_arrival {macro} {
    set latest 0.0
    foreach pin {A_CLK B_CLK} {
        set arrival [pin_arrival [get_pins $macro/$pin]]
        if {$arrival ne ""} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}

# Each pad is chosen from sram_pad_buffers as the one that brings the SRAM
# nearest its target without passing the latest arrival allowed.
proc tune_sram_branches {block target latest} {
    foreach entry [branch_leaves $block] {
        lassign $entry macro leaf
        for {set round 0} {$round < 12} {incr round} {
            set arrival [macro_arrival $macro]
            if {$arrival >= $target - $::sram_even_step} {
                break
            }
            lassign [iterm_xy [[$block findInst $leaf] findITerm A]] x y
            set best ""
            set best_arrival $arrival
            foreach size $::sram_pad_buffers {
                set pad [insert_buffer -buffer_cell $size -load_pins [get_pins $leaf/A] \
                    -location [list $x $y] -buffer_name clock_sram_trial -net_name clock_sram_trial_net]
                estimate_parasitics -placement
                set trial [macro_arrival $macro]
                remove_buffers [get_name $pad]
                if {$trial <= $latest && abs($trial - $target) < abs($best_arrival - $target)} {
                    set best $size
                    set best_arrival $trial
                }
            }
            estimate_parasitics -placement
            if {$best eq ""} {
                break
            }
            insert_buffer -buffer_cell $best -load_pins [get_pins $leaf/A] \
                -location [list $x $y] -buffer_name clock_sram_pad -net_name clock_sram_pad_net
            detailed_placement
            estimate_parasitics -placement
        }
    }
}

# REGISTER TREE PADDING
# Where the farthest SRAMs still come too late, every group's register tree
# is delayed by buffers after its mux, so that all move together.
proc sram_arrivals {block} {
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin {A_CLK B_CLK} {
                set arrival [pin_arrival [get_pins [$inst getName]/$pin]]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
        }
    }
    return $arrivals
}

proc least_sram_lead {block} {
    return [expr {[mean [register_arrivals clk_core]] - [tcl::mathfunc::max {*}[sram_arrivals $block]]}]
}

# One group's tree is padded a round, in turn, so that the mean moves in
# steps of about a quarter of one buffer's delay.
proc pad_core_trees {block} {
    set muxes {}
    foreach inst [$block getInsts] {
        if {[string match clock_mux_core_group* [$inst getName]]} {
            lappend muxes $inst
        }
    }
    set muxes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $muxes]
    for {set round 0} {$round < 40} {incr round} {
        set lead [least_sram_lead $block]
        puts [format "pad_core_trees: round %d, least SRAM lead %.3f ns" $round $lead]
        if {$lead >= $::sram_lead_min + $::sram_lead_guard} {
            break
        }
        set mux [lindex $muxes [expr {$round % [llength $muxes]}]]
        set net [[$mux findITerm X] getNet]
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        lassign [iterm_xy [$mux findITerm X]] x y
        insert_buffer -buffer_cell $::core_pad_buffer -load_pins $loads \
            -location [list [expr {$x + 4.0 + 2.0 * ($round / [llength $muxes])}] $y] \
            -buffer_name clock_core_pad -net_name clock_core_pad_net
        detailed_placement
        estimate_parasitics -placement
    }
}

# CONFIGURATION TREE
# clk_cfg reaches far fewer registers than clk_core, so its tree below the
# mux is about 0.7 ns shorter than a core group's. Each clock is padded
# ahead of the cfg mux, where no other clock passes: clk_cfg to the core's
# mean in functional mode, and the group's scan clock to the rest of its
# group in the test modes.
proc cfg_mux {block} {
    set muxes {}
    foreach inst [$block getInsts] {
        if {[string match clock_mux_cfg_group* [$inst getName]]} {
            lappend muxes $inst
        }
    }
    if {[llength $muxes] != 1} {
        puts "ERROR: [llength $muxes] configuration clock muxes, one expected"
        exit 1
    }
    return [lindex $muxes 0]
}

# Each round tries every pad size ahead of the pin and keeps the one that
# brings the gap nearest zero, so the last step is a fraction of a pad. The
# pads gather beside the pin, and each is legalized before the next round
# measures the gap.
# gap_command returns how much later the loads below the pin should come.
proc pad_ahead_of {inst pin_name gap_command pad_name} {
    set pin [get_pins [$inst getName]/$pin_name]
    lassign [iterm_xy [$inst findITerm $pin_name]] x y
    $inst setDoNotTouch 0
    for {set round 0} {$round < 40} {incr round} {
        set gap [{*}$gap_command]
        set location [list [expr {$x - 2.0}] $y]
        set best ""
        set best_gap $gap
        foreach size $::clock_pad_buffers {
            set pad [insert_buffer -buffer_cell $size -load_pins $pin -location $location \
                -buffer_name clock_pad_trial -net_name clock_pad_trial_net]
            if {$pad eq ""} {
                puts "ERROR: no trial pad ahead of [get_full_name $pin]"
                exit 1
            }
            estimate_parasitics -placement
            set trial [{*}$gap_command]
            remove_buffers [get_name $pad]
            if {abs($trial) < abs($best_gap)} {
                set best $size
                set best_gap $trial
            }
        }
        estimate_parasitics -placement
        if {$best eq ""} {
            break
        }
        insert_buffer -buffer_cell $best -load_pins $pin -location $location \
            -buffer_name $pad_name -net_name ${pad_name}_net
        detailed_placement
        estimate_parasitics -placement
    }
    $inst setDoNotTouch 1
    puts [format "%s: %d rounds, gap %.3f ns" $pad_name $round [{*}$gap_command]]
}

proc cfg_gap {} {
    return [expr {[mean [register_arrivals clk_core]] - [mean [register_arrivals clk_cfg]]}]
}

proc pad_cfg_tree {block} {
    pad_ahead_of [cfg_mux $block] A0 cfg_gap clock_cfg_pad
}

# Clock pins below an instance's output, through the tree's buffers.
proc tree_clock_pins {inst} {
    set pins {}
    set queue [list [[$inst findITerm X] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend queue [[$load findITerm X] getNet]
            } else {
                lappend pins [$load getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

# In shift mode the cfg registers against the other registers of their
# scan clock. Only the shift constraints may be loaded.
proc scan_cfg_gap {clock cfg_pins} {
    set cfg {}
    set rest {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [pin_arrival $pin]
        if {$arrival eq "" || [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
            continue
        }
        if {[dict exists $cfg_pins [get_full_name $pin]]} {
            lappend cfg $arrival
        } else {
            lappend rest $arrival
        }
    }
    return [expr {[mean $rest] - [mean $cfg]}]
}

proc pad_cfg_scan_clock {block} {
    set mux [cfg_mux $block]
    regexp {(\d+)$} [$mux getName] -> group
    set cfg_pins [dict create]
    foreach pin [tree_clock_pins $mux] {
        dict set cfg_pins $pin 1
    }
    puts "pad_cfg_scan_clock: [dict size $cfg_pins] clock pins below [$mux getName]"
    pad_ahead_of $mux A1 [list scan_cfg_gap scan_clk$group $cfg_pins] clock_cfg_scan_pad
}

# SCAN TRUNK OF THE CONFIGURATION MUX
# The tree builder delays the scan trunk into the cfg mux to make up for
# the short cfg tree. Below the mux the cfg tree is as deep as a core
# group's, so the mux takes its scan clock where its group's core mux does,
# and the trunk buffers left without loads are removed.
proc share_scan_trunk {block} {
    foreach inst [$block getInsts] {
        if {[regexp {^clock_mux_cfg_group(\d+)$} [$inst getName] -> group]} {
            set core_mux [$block findInst clock_mux_core_group$group]
            set scan_net [[$core_mux findITerm A1] getNet]
            set pin [$inst findITerm A1]
            $inst setDoNotTouch 0
            $pin disconnect
            $pin connect $scan_net
            $inst setDoNotTouch 1
        }
    }
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0 && [[$inst getMaster] getName] ne $::clock_root_buffer} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set again 1
            }
        }
    }
    puts "share_scan_trunk: $removed unloaded trunk buffers removed"
}

# REPORT
proc report_clock_branches {block file} {
    set faults 0
    set channel [open $file w]
    foreach clock {clk_core clk_cfg} {
        set arrivals [register_arrivals $clock]
        if {[llength $arrivals] == 0} {
            puts "ERROR: no register arrivals on $clock"
            incr faults
            continue
        }
        set mean_of($clock) [mean $arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        puts $channel [format "%-8s registers %6d  mean %.3f  earliest %.3f  latest %.3f ns  limit %.1f ns" \
            $clock [llength $arrivals] $mean_of($clock) $earliest $latest $::insertion_limit]
        if {$latest > $::insertion_limit} {
            puts "ERROR: $clock insertion delay $latest ns over $::insertion_limit ns"
            incr faults
        }
    }
    if {$faults > 0} {
        close $channel
        return $faults
    }
    set gap [expr {$mean_of(clk_core) - $mean_of(clk_cfg)}]
    puts $channel [format "clk_cfg mean behind clk_core mean by %.3f ns (aim within %.2f ns)" [expr {-$gap}] $::cfg_match_limit]
    if {abs($gap) > $::cfg_match_limit} {
        puts "ERROR: clk_cfg mean is [format %.3f $gap] ns from clk_core's"
        incr faults
    }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin {A_CLK B_CLK} {
            set arrival [pin_arrival [get_pins [$inst getName]/$pin]]
            if {$arrival eq ""} {
                puts "ERROR: [$inst getName]/$pin has no clock arrival"
                incr faults
                continue
            }
            set lead [expr {$mean_of(clk_core) - $arrival}]
            set verdict [expr {$lead >= $::sram_lead_min && $lead <= $::sram_lead_max ? "met" : "missed"}]
            puts $channel [format "%-22s %-5s arrival %.3f ns  lead %.3f ns  window %.2f to %.2f  %s" \
                [$inst getName] $pin $arrival $lead $::sram_lead_min $::sram_lead_max $verdict]
            if {$verdict eq "missed"} {
                puts "ERROR: [$inst getName]/$pin lead $lead ns outside its window"
                incr faults
            }
        }
    }
    close $channel
    return $faults
}
