source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

read_db $::env(ECO_START_DB)
read_liberty $slow_cell_lib
source $rc_script
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

# The walk over the release 1.0 chains gives each scan flop its chain.
source flow/scan_walk.tcl

# REGISTERS AND PORTS BY NAME
# Synthesis names each register after its RTL signal, with a suffix for
# the kind of flop.
array set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} [$inst getName] -> base]} {
        set registers([string map {\\ {}} $base]) $inst
    }
}

proc register {name} {
    if {![info exists ::registers($name)]} {
        fail "no register $name in the start database"
    }
    return $::registers($name)
}

proc q_net {name} {
    return [[[register $name] findITerm Q] getNet]
}

proc cell_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no cell $inst_name in the start database"
    }
    return [[$inst findITerm $pin] getNet]
}

# An input port is read behind its port buffer, as the block's own logic
# reads it.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[repeater_kind $inst] eq "0"} {
            return [[output_iterm $inst] getNet]
        }
    }
    return $net
}

# EDIT HELPERS
# Every net that gains or loses a pin is recorded, so that only those are
# routed again and their fanout is listed.
set added_cells {}
set touched_nets [dict create]

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc add_cell {name master pins} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        fail "no master $master"
    }
    set inst [odb::dbInst_create $::block $cell_master $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$master has no pin $pin"
        }
        $iterm connect $net
        touch $net
    }
    lappend ::added_cells $inst
    return $inst
}

# A gate named eco_clip_NAME drives a new net eco_clip_NAME_out. Cell and
# net names differ, since a netlist reader takes them from one space.
proc gate {name master pins} {
    set net [new_net eco_clip_${name}_out]
    set output [expr {[string match *mux2* $master] || [regexp {_(and|or|a21o|xor|buf|dlygate)} $master] ? "X" : "Y"}]
    add_cell eco_clip_$name $master [concat $pins [list $output $net]]
    return $net
}

# Moves an input pin of an existing cell onto a new net and returns the
# net it was on, which keeps its driver and its other loads.
proc intercept {inst pin name} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    touch $old
    set net [new_net ${name}_out]
    $iterm connect $net
    return $old
}

# NEW REGISTERS
# Named as synthesis names the patched RTL's registers, so that the
# equivalence check pairs them. Clock, reset and scan pins are joined below.
proc new_register {name kind} {
    set inst_name "[string map {[ \\[ ] \\]} $name]\$_${kind}_"
    set net [new_net [string map {[ \\[ ] \\]} $name]]
    set inst [add_cell $inst_name $::scan_flop_cell [list Q $net]]
    set ::registers($name) $inst
    return $inst
}

set flags {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend flags [new_register "u_corrector.clip_flag_q\[$lane\]" DFF_PN0]
}
set clear_seen [new_register u_core_cmd.clear_seen DFF_PN0]
set clear_toggle [new_register u_regs.clear_toggle_q DFFE_PN0P]
set masks {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend masks [new_register "u_regs.clear_mask_q\[$bit\]" DFFE_PN0P]
}

# EXISTING SIGNALS
set stage6_valid [q_net u_corrector.stage6_valid]
set stage6_chain0 [q_net "u_corrector.stage6_chain\[0\]"]
set stage6_chain1 [q_net "u_corrector.stage6_chain\[1\]"]
set aligned [q_net u_core_cmd.aligned]
set write_ready [q_net u_regs.write_ready]
set read_ready [q_net u_regs.read_ready]
set core_running [cell_net u_rst_core.u_test_mux X]
set cfg_running [cell_net u_rst_cfg.u_test_mux X]
set awvalid [port_net s_axi_awvalid]
set wvalid [port_net s_axi_wvalid]
set arvalid [port_net s_axi_arvalid]
set wstrb0 [port_net {s_axi_wstrb[0]}]
for {set bit 2} {$bit < 12} {incr bit} {
    set aw($bit) [port_net "s_axi_awaddr\[$bit\]"]
    set ar($bit) [port_net "s_axi_araddr\[$bit\]"]
}

# STAGE 7 SATURATION
# A rail saturates unless bits 16 to 11 of its stage 6 sum are all ones or
# all zeros.
foreach rail {i q} {
    foreach bit {11 12 13 14 15 16} {
        set sum($bit) [q_net "u_corrector.stage6_acc_$rail\[$bit\]"]
    }
    set ones_low [gate ones_low_$rail sg13g2_nand4_1 [list A $sum(11) B $sum(12) C $sum(13) D $sum(14)]]
    set ones_high [gate ones_high_$rail sg13g2_nand2_1 [list A $sum(15) B $sum(16)]]
    set all_ones [gate all_ones_$rail sg13g2_nor2_1 [list A $ones_low B $ones_high]]
    set zeros_low [gate zeros_low_$rail sg13g2_nor4_1 [list A $sum(11) B $sum(12) C $sum(13) D $sum(14)]]
    set zeros_high [gate zeros_high_$rail sg13g2_nor2_1 [list A $sum(15) B $sum(16)]]
    set fits($rail) [gate fits_$rail sg13g2_a21o_1 [list A1 $zeros_low A2 $zeros_high B1 $all_ones]]
}
set saturated [gate saturated sg13g2_nand2_1 [list A $fits(i) B $fits(q)]]
set clipped [gate clipped sg13g2_and2_1 [list A $stage6_valid B $saturated]]

# CLIP FLAGS
set chain0_low [gate chain0_low sg13g2_inv_1 [list A $stage6_chain0]]
set chain1_low [gate chain1_low sg13g2_inv_1 [list A $stage6_chain1]]
set chain_bits [list \
    [list $chain1_low $chain0_low] [list $chain1_low $stage6_chain0] \
    [list $stage6_chain1 $chain0_low] [list $stage6_chain1 $stage6_chain0]]

set clear_change [gate clear_change sg13g2_xor2_1 [list A [q_net u_regs.clear_toggle_q] B [q_net u_core_cmd.clear_seen]]]
set clear_command [gate clear_command sg13g2_and3_1 [list A $clear_change B $aligned C $cfg_running]]

# The seen flop would otherwise take the toggle straight from its
# configuration flop. That link had 0.053 ns of hold at the fast corner,
# which is all a clk_cfg edge could come early at its port, so it gets a
# delay cell and the window of release 1.0 holds.
set toggle_delayed [gate clear_toggle_delay sg13g2_dlygate4sd3_1 [list A [q_net u_regs.clear_toggle_q]]]
[$clear_seen findITerm D] connect $toggle_delayed

for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lindex $chain_bits $lane] high low
    set flag_net [q_net "u_corrector.clip_flag_q\[$lane\]"]
    set set_flag [gate set_$lane sg13g2_and3_1 [list A $clipped B $high C $low]]
    set keep [gate keep_$lane sg13g2_nand2_1 [list A $clear_command B [q_net "u_regs.clear_mask_q\[$lane\]"]]]
    set next [gate next_$lane sg13g2_a21o_1 [list A1 $flag_net A2 $keep B1 $set_flag]]
    [[lindex $flags $lane] findITerm D] connect $next
    touch $next
}

# CLEAR COMMAND
# Address 0x02C is word 11: bits 2, 3 and 5 high, the others low.
set write_low [gate write_low sg13g2_nor4_1 [list A $aw(4) B $aw(6) C $aw(7) D $aw(8)]]
set write_high [gate write_high sg13g2_nor3_1 [list A $aw(9) B $aw(10) C $aw(11)]]
set write_ones [gate write_ones sg13g2_and3_1 [list A $aw(2) B $aw(3) C $aw(5)]]
set write_word [gate write_word sg13g2_and3_1 [list A $write_low B $write_high C $write_ones]]
set write_fire [gate write_fire sg13g2_and3_1 [list A $write_ready B $awvalid C $wvalid]]
set write_clip_low [gate write_clip_low sg13g2_nand2_1 [list A $write_fire B $write_word]]
set write_clip [gate write_clip sg13g2_inv_1 [list A $write_clip_low]]
set clear_request [gate clear_request sg13g2_and3_1 [list A $write_clip B $wstrb0 C $core_running]]

set toggle_next [gate toggle_next sg13g2_xor2_1 [list A [q_net u_regs.clear_toggle_q] B $clear_request]]
[$clear_toggle findITerm D] connect $toggle_next
touch $toggle_next
for {set bit 0} {$bit < 4} {incr bit} {
    set mask_next [gate mask_next_$bit sg13g2_mux2_1 [list A0 [q_net "u_regs.clear_mask_q\[$bit\]"] A1 [port_net "s_axi_wdata\[$bit\]"] S $clear_request]]
    [[lindex $masks $bit] findITerm D] connect $mask_next
    touch $mask_next
}

# WRITE RESPONSE
# Release 1.0 answers DECERR here. A write of CLIP answers OKAY, or SLVERR
# while the core is in reset.
set core_in_reset [gate core_in_reset sg13g2_inv_1 [list A $core_running]]
set bresp0 [register "u_regs.bresp_q\[0\]"]
set bresp1 [register "u_regs.bresp_q\[1\]"]
set bresp0_old [intercept $bresp0 D eco_clip_bresp0_next]
set bresp1_old [intercept $bresp1 D eco_clip_bresp1_next]
add_cell eco_clip_bresp0_next sg13g2_and2_1 [list A $bresp0_old B $write_clip_low X [[$bresp0 findITerm D] getNet]]
add_cell eco_clip_bresp1_next sg13g2_mux2_1 [list A0 $bresp1_old A1 $core_in_reset S $write_clip X [[$bresp1 findITerm D] getNet]]

# READ DATA AND RESPONSE
# Release 1.0 loads zero data and DECERR for word 11, and ID version 1.
set read_low [gate read_low sg13g2_nor4_1 [list A $ar(4) B $ar(6) C $ar(7) D $ar(8)]]
set read_high [gate read_high sg13g2_nor3_1 [list A $ar(9) B $ar(10) C $ar(11)]]
set read_ones [gate read_ones sg13g2_and3_1 [list A $ar(2) B $ar(3) C $ar(5)]]
set read_zeros [gate read_zeros sg13g2_nor3_1 [list A $ar(2) B $ar(3) C $ar(5)]]
set read_fire [gate read_fire sg13g2_and2_1 [list A $read_ready B $arvalid]]
set read_clip_low [gate read_clip_low sg13g2_nand4_1 [list A $read_fire B $read_low C $read_high D $read_ones]]
set read_clip [gate read_clip sg13g2_inv_1 [list A $read_clip_low]]
set read_open [gate read_open sg13g2_and2_1 [list A $read_clip B $core_running]]
set read_id_low [gate read_id_low sg13g2_nand4_1 [list A $read_fire B $read_low C $read_high D $read_zeros]]
set read_id [gate read_id sg13g2_inv_1 [list A $read_id_low]]

for {set bit 0} {$bit < 4} {incr bit} {
    set rdata [register "u_regs.rdata_q\[$bit\]"]
    set old [intercept $rdata D eco_clip_rdata${bit}_next]
    add_cell eco_clip_rdata${bit}_next sg13g2_a21o_1 [list A1 [q_net "u_corrector.clip_flag_q\[$bit\]"] A2 $read_open B1 $old X [[$rdata findITerm D] getNet]]
}
set rresp0 [register "u_regs.rresp_q\[0\]"]
set rresp1 [register "u_regs.rresp_q\[1\]"]
set rresp0_old [intercept $rresp0 D eco_clip_rresp0_next]
set rresp1_old [intercept $rresp1 D eco_clip_rresp1_next]
add_cell eco_clip_rresp0_next sg13g2_and2_1 [list A $rresp0_old B $read_clip_low X [[$rresp0 findITerm D] getNet]]
add_cell eco_clip_rresp1_next sg13g2_mux2_1 [list A0 $rresp1_old A1 $core_in_reset S $read_clip X [[$rresp1 findITerm D] getNet]]

set rdata8 [register "u_regs.rdata_q\[8\]"]
set rdata9 [register "u_regs.rdata_q\[9\]"]
set rdata8_old [intercept $rdata8 D eco_clip_rdata8_next]
set rdata9_old [intercept $rdata9 D eco_clip_rdata9_next]
add_cell eco_clip_rdata8_next sg13g2_and2_1 [list A $rdata8_old B $read_id_low X [[$rdata8 findITerm D] getNet]]
add_cell eco_clip_rdata9_next sg13g2_or2_1 [list A $rdata9_old B $read_id X [[$rdata9 findITerm D] getNet]]

puts "netlist change: [llength $added_cells] cells added, [dict size $touched_nets] nets touched"

# PLACEMENT
# Each new cell starts where its nets pull it, with the start cells fixed
# and the new cells relaxed among them, and is then legalized on free
# sites. The reset roots are left out here, because each pin takes a net
# of its reset tree near it below.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set spread_nets [list [$core_running getName] [$cfg_running getName]]
array set position {}
array set cell_nets {}
foreach inst $added_cells {
    set cell_nets([$inst getName]) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $spread_nets} {
            lappend cell_nets([$inst getName]) $net
        }
    }
}
set new_names [lmap inst $added_cells {$inst getName}]

proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists ::position($name)]} {
            lappend points $::position($name)
        } elseif {$name ni $::new_names} {
            lappend points [center $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    return $points
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

for {set round 0} {$round < 40} {incr round} {
    foreach inst $added_cells {
        set name [$inst getName]
        set points {}
        foreach net $cell_nets($name) {
            set others [net_points $net]
            if {[llength $others] > 0} {
                lappend points [mean_point $others]
            }
        }
        if {[llength $points] > 0} {
            set position($name) [mean_point $points]
        }
    }
}

proc legalize {cells} {
    set moved {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
}

remove_fillers
foreach inst $added_cells {
    lassign $position([$inst getName]) x y
    set box [[$inst getMaster] getWidth]
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
}
legalize $added_cells

# TREE NETS
# Reset and scan enable pins join the nearest net of their tree with a
# free load, and so do the reset roots of the new logic. A tree is every
# net behind its root through buffers.
proc tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[repeater_kind $inst] eq "0"} {
                set next [[output_iterm $inst] getNet]
                if {$next ne "NULL" && $next ni $nets} {
                    lappend nets $next
                    lappend queue $next
                }
            }
        }
    }
    return $nets
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [lsearch -all -inline [lmap b [$net getBTerms] {$b getIoType}] OUTPUT]]}]
}

proc net_source_point {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        fail "[$net getName] has no driver"
    }
    if {[string match *dbBTerm $driver]} {
        set box [$driver getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    return [center [$driver getInst]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Returns the net of a candidate list that has a free load and whose
# driver lies nearest to a point, with that distance in microns.
proc nearest_free {nets point limit} {
    set best NULL
    set best_distance 1e30
    foreach net $nets {
        if {[load_count $net] >= $limit} {
            continue
        }
        set gap [distance [net_source_point $net] $point]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        fail "no net with a free load among [llength $nets] candidates"
    }
    return [list $best [expr {$best_distance / [$::block getDbUnitsPerMicron]}]]
}

proc join_tree {iterm nets} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    lassign [nearest_free $nets [center [$iterm getInst]] $::fanout_limit] net gap
    $iterm connect $net
    touch $net
    return $gap
}

set fanout_limit 8
set core_reset_nets [tree_nets $core_running]
set cfg_reset_nets [tree_nets $cfg_running]
set scan_enable_nets [tree_nets [port_net scan_en]]

# The new logic's reset roots move to a nearby net of the same tree.
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq $core_running && [$iterm isInputSignal]} {
            join_tree $iterm $core_reset_nets
        } elseif {$net eq $cfg_running && [$iterm isInputSignal]} {
            join_tree $iterm $cfg_reset_nets
        }
    }
}

set core_registers [concat $flags [list $clear_seen]]
set cfg_registers [concat [list $clear_toggle] $masks]
foreach inst $core_registers {
    join_tree [$inst findITerm RESET_B] $core_reset_nets
    join_tree [$inst findITerm SCE] $scan_enable_nets
}
foreach inst $cfg_registers {
    join_tree [$inst findITerm RESET_B] $cfg_reset_nets
    join_tree [$inst findITerm SCE] $scan_enable_nets
}

# CLOCK LEAVES
# The tree's leaves hold at most eight sinks within 60 um. A new flop joins
# the nearest ungated leaf of its domain that has a free load within that
# radius, or else a new leaf buffer on the same parent net.
proc gated {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match *slgcp* [[$inst getMaster] getName]] || [string match *lgcp* [[$inst getMaster] getName]]} {
            return 1
        }
        if {[repeater_kind $inst] eq "none"} {
            return 0
        }
        set net [[input_iterm $inst] getNet]
    }
    return 0
}

proc domain_leaves {pattern} {
    set leaves [dict create]
    foreach name [array names ::registers $pattern] {
        set net [[$::registers($name) findITerm CLK] getNet]
        if {$net ne "NULL" && ![dict exists $leaves [$net getName]] && ![gated $net]} {
            dict set leaves [$net getName] $net
        }
    }
    return [dict values $leaves]
}

set leaf_radius [expr {60.0}]
set clock_edits {}
set new_leaf_count 0
set new_leaves {}

proc join_leaf {inst leaves} {
    set leaves [concat $leaves $::new_leaves]
    set iterm [$inst findITerm CLK]
    set point [center $inst]
    set units [$::block getDbUnitsPerMicron]
    set ranked [lsort -real -index 1 [lmap net $leaves {list $net [expr {[distance [net_source_point $net] $point] / double($units)}]}]]
    foreach entry $ranked {
        lassign $entry net gap
        if {$gap > $::leaf_radius} {
            break
        }
        if {[load_count $net] < $::fanout_limit} {
            $iterm connect $net
            touch $net
            lappend ::clock_edits [format "%-40s leaf %-36s %5.1f um, %d sinks" [$inst getName] [$net getName] $gap [load_count $net]]
            return $net
        }
    }
    foreach entry $ranked {
        lassign $entry net gap
        set leaf_driver [[net_driver $net] getInst]
        set parent [[input_iterm $leaf_driver] getNet]
        if {[load_count $parent] >= $::fanout_limit} {
            continue
        }
        incr ::new_leaf_count
        set leaf_net [new_net eco_clip_clock_leaf_${::new_leaf_count}_out]
        set input_pin [[[input_iterm $leaf_driver] getMTerm] getName]
        set output_pin [[[output_iterm $leaf_driver] getMTerm] getName]
        set buffer [add_cell eco_clip_clock_leaf_$::new_leaf_count [[$leaf_driver getMaster] getName] \
            [list $input_pin $parent $output_pin $leaf_net]]
        lassign $point x y
        $buffer setLocation [expr {int($x)}] [expr {int($y) + [[$inst getMaster] getHeight]}]
        legalize [list $buffer]
        $iterm connect $leaf_net
        lappend ::new_leaves $leaf_net
        lappend ::clock_edits [format "%-40s new leaf buffer [$buffer getName] on %s, parent of %s" [$inst getName] [$parent getName] [$net getName]]
        return $leaf_net
    }
    fail "[$inst getName]: no leaf or parent with a free load"
}

set core_leaves [domain_leaves {u_corrector.stage*}]
set cfg_leaves [domain_leaves {u_regs.*}]
puts "candidate leaves: [llength $core_leaves] of clk_core, [llength $cfg_leaves] of clk_cfg"
foreach inst $core_registers {
    join_leaf $inst $core_leaves
}
foreach inst $cfg_registers {
    join_leaf $inst $cfg_leaves
}

# SCAN STITCH
# Each new flop goes into the chain of its leaf's scan group, just ahead
# of the nearest flop of that group, which now shifts from the new flop.
proc leaf_group {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend seen $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[dict exists $::chained $sink]} {
                return [expr {[dict get $::chained $sink] / 2}]
            }
        }
        set driver [net_driver $current]
        if {$driver ne "NULL" && ![string match *dbBTerm $driver]} {
            set parent [[input_iterm [$driver getInst]] getNet]
            if {$parent ne "NULL" && $parent ni $seen} {
                foreach iterm [$parent getITerms] {
                    if {[$iterm isInputSignal] && [repeater_kind [$iterm getInst]] ne "none"} {
                        set sibling [[output_iterm [$iterm getInst]] getNet]
                        if {$sibling ne "NULL" && $sibling ni $seen} {
                            lappend queue $sibling
                        }
                    }
                }
            }
        }
    }
    fail "no scan group found for leaf [$net getName]"
}

set stitch_edits {}
foreach inst [concat $core_registers $cfg_registers] {
    set group [leaf_group [[$inst findITerm CLK] getNet]]
    set point [center $inst]
    set best NULL
    set best_gap 1e30
    foreach n [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
        foreach flop $chain($n) {
            set gap [distance [center $flop] $point]
            if {$gap < $best_gap} {
                set best $flop
                set best_gap $gap
                set best_chain $n
            }
        }
    }
    set next_scan [$best findITerm SCD]
    set previous [$next_scan getNet]
    $next_scan disconnect
    $next_scan connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $previous
    touch $previous
    touch [[$inst findITerm Q] getNet]
    lappend stitch_edits [format "%-40s chain %d (group %d), ahead of %s, %.1f um" [$inst getName] $best_chain $group [$best getName] [expr {$best_gap / double([$block getDbUnitsPerMicron])}]]
}

# CHECKS
# The chains are walked again, and every touched net keeps the fanout limit.
source flow/scan_walk.tcl
set lengths {}
foreach n [lsort -integer [array names chain]] {
    lappend lengths [llength $chain($n)]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balance [expr {100.0 * ($longest - $shortest) / $shortest}]
if {$balance > 5.0} {
    fail "chains differ by [format %.1f $balance]%, over 5%"
}

set over {}
dict for {name net} $touched_nets {
    if {[load_count $net] > $fanout_limit} {
        lappend over "$name [load_count $net]"
    }
}
if {[llength $over] > 0} {
    fail "touched nets over the fanout limit: $over"
}

foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
global_connect

# OUTPUTS
set plusargs [open $layout_dir/scan_chains.f w]
puts $plusargs "// Generated by eco/clip_netlist.tcl from $::env(ECO_START_DB): the chain lengths the scan flush bench expects."
foreach n [lsort -integer [array names chain]] {
    puts $plusargs "+length$n=[llength $chain($n)]"
}
close $plusargs

set listing [open $layout_dir/reports/eco_touched_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    puts $listing $name
}
close $listing

array set by_master {}
foreach inst $added_cells {
    incr by_master([[$inst getMaster] getName])
}
set report [open $layout_dir/reports/12_clip_netlist.rpt w]
puts $report "cells added: [llength $added_cells]"
foreach master [lsort [array names by_master]] {
    puts $report [format "  %-20s %3d" $master $by_master($master)]
}
puts $report "nets touched: [dict size $touched_nets]"
puts $report "clock leaves:"
foreach line $clock_edits {
    puts $report "  $line"
}
puts $report "scan stitch:"
foreach line $stitch_edits {
    puts $report "  $line"
}
puts $report "chain lengths: $lengths, longest over shortest [format %.2f $balance]%"
close $report

write_db $layout_dir/12_clip_netlist.odb
