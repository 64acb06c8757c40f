source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

read_db $layout_dir/2_scan_replace.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails run parallel to the Metal5 straps, so they are fed from the
# TopMetal1 straps. Narrow via stacks there keep most of the Metal2 and
# Metal4 tracks under each strap open.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width \
    -pitch $metal5_strap_pitch -offset $metal5_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# SUPPLY TAPS
# The chip feeds each net through three TopMetal1 squares on the north
# edge and three on the south edge, VSS 40 um east of VDD.
proc add_box {net layer x1 y1 x2 y2} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set wire [lindex [$net getSWires] 0]
    odb::dbSBox_create $wire $layer \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

set top_layer [$tech findLayer TopMetal1]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set core_height [expr {$core_ury - $core_lly}]
set half_tap [expr {$tap_size / 2.0}]
set third [expr {$die_width / 3.0}]
foreach net [list $vdd $vss] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
}

set edges [list north [expr {$die_height - $tap_size}] $die_height \
    [expr {$core_ury + $edge_bar_gap}] [expr {$core_ury + $edge_bar_gap + $edge_bar_width}] \
    south 0.0 $tap_size \
    [expr {$core_lly - $edge_bar_gap - $edge_bar_width}] [expr {$core_lly - $edge_bar_gap}]]

set taps {}
foreach {edge tap_y1 tap_y2 bar_y1 bar_y2} $edges {
    for {set k 0} {$k < 3} {incr k} {
        # Places are rounded to whole microns, on the manufacturing grid
        # for any die width.
        set vdd_x [expr {round(($k + 0.5) * $third - $tap_pitch)}]
        set vss_x [expr {$vdd_x + $tap_pitch}]
        # A level whose settings list its tap centres must agree with
        # the rule.
        foreach {list_name x} [list tap_centres_vdd $vdd_x tap_centres_vss $vss_x] {
            if {[info exists $list_name] && [lindex [set $list_name] $k] != $x} {
                error "tap $k at x = $x um, the settings' $list_name give [lindex [set $list_name] $k]"
            }
        }
        set third_low [expr {max($core_llx, round($k * $third) + $edge_bar_gap / 2.0)}]
        set third_high [expr {min($core_urx, round(($k + 1) * $third) - $edge_bar_gap / 2.0)}]

        # Each VDD bar runs west from its tap and each VSS bar east, so the
        # two nets share the edge band on one layer without crossing.
        lappend taps $vdd $vdd_x $tap_y1 $tap_y2 $bar_y1 $bar_y2 $third_low [expr {$vdd_x + $half_tap}]
        lappend taps $vss $vss_x $tap_y1 $tap_y2 $bar_y1 $bar_y2 [expr {$vss_x - $half_tap}] $third_high
    }
}

foreach {net centre tap_y1 tap_y2 bar_y1 bar_y2 bar_x1 bar_x2} $taps {
    set tap_x1 [expr {$centre - $half_tap}]
    set tap_x2 [expr {$centre + $half_tap}]
    set bpin [odb::dbBPin_create [$block findBTerm [$net getName]]]
    odb::dbBox_create $bpin $top_layer \
        [expr {round($tap_x1 * $dbu)}] [expr {round($tap_y1 * $dbu)}] \
        [expr {round($tap_x2 * $dbu)}] [expr {round($tap_y2 * $dbu)}]
    $bpin setPlacementStatus FIRM
    add_box $net $top_layer $tap_x1 $tap_y1 $tap_x2 $tap_y2
    add_box $net $top_layer $bar_x1 $bar_y1 $bar_x2 $bar_y2

    # Straps of the bar's own net are extended from their trimmed ends
    # across the gap to the bar. The other net's straps stop short of it.
    foreach wire [$net getSWires] {
        foreach sbox [$wire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $top_layer} {
                continue
            }
            set x1 [expr {[$sbox xMin] / double($dbu)}]
            set x2 [expr {[$sbox xMax] / double($dbu)}]
            set y1 [expr {[$sbox yMin] / double($dbu)}]
            set y2 [expr {[$sbox yMax] / double($dbu)}]
            if {$x1 < $bar_x1 || $x2 > $bar_x2 || $y2 - $y1 < $core_height / 2.0} {
                continue
            }
            if {$bar_y1 > $core_ury} {
                add_box $net $top_layer $x1 $y2 $x2 $bar_y2
            } else {
                add_box $net $top_layer $x1 $bar_y1 $x2 $y1
            }
        }
    }
}

# CHECKS
file mkdir $layout_dir/reports
set faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $layout_dir/reports/3_power_grid_$net.rpt} message]} {
        puts "ERROR: check_power_grid $net: $message"
        incr faults
    }
}
if {$faults > 0} {
    exit 1
}

write_db $layout_dir/3_pdn.odb
