source flow/settings.tcl
source flow/checks.tcl
set layout_dir $::env(LAYOUT_DIR)
set top $::env(DESIGN_TOP)

# NETLIST AND LIBRARIES
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_verilog $::env(SYNTH_DIR)/$top.v
link_design $top
read_sdc constraints/func.sdc
source $rc_script

# DIE AND ROWS
# The core is put on the site grid inside the planned insets, counted from
# the die's origin, so the rows lose nothing to snapping.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_llx [expr {ceil($core_inset_west / $site_width) * $site_width}]
set core_lly [expr {ceil($core_inset_south / $row_height) * $row_height}]
set core_urx [expr {$core_llx + floor(($die_width - $core_inset_east - $core_llx) / $site_width) * $site_width}]
set core_ury [expr {$core_lly + floor(($die_height - $core_inset_north - $core_lly) / $row_height) * $row_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "floorplan: core %.2f %.2f %.2f %.2f" $core_llx $core_lly $core_urx $core_ury]

set block [ord::get_db_block]
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] row_x row_y

# TRACKS
# The tracks start at the first row, so that they pass over the cell pins.
set offset_x [expr {fmod($row_x / double($dbu), $track_pitch_x)}]
set offset_y [expr {fmod($row_y / double($dbu), $track_pitch_y)}]
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
        -x_offset $offset_x -y_offset $offset_y
}
make_tracks TopMetal1

# MACROS
foreach {row names orient} $macro_rows {
    foreach name $names {
        if {[find_macro $block $name] eq ""} {
            error "no macro instance for $name"
        }
    }
}

proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set row_height_sum 0.0
foreach {row names orient} $macro_rows {
    set height 0.0
    foreach name $names {
        set master [[find_macro $block $name] getMaster]
        set height [expr {max($height, [$master getHeight] / double($dbu))}]
    }
    set row_size($row) $height
    set row_height_sum [expr {$row_height_sum + $height}]
}

# Rows N and S sit on the core's edges and M1 and M2 stand back to back,
# which leaves two equal logic bands between them.
set core_height [expr {$core_ury - $core_lly}]
set band_height [expr {($core_height - $row_height_sum - $back_to_back_gap) / 2.0}]
set row_bottom(S) $core_lly
set row_bottom(M2) [expr {$core_lly + $row_size(S) + $band_height}]
set row_bottom(M1) [expr {$row_bottom(M2) + $row_size(M2) + $back_to_back_gap}]
set row_bottom(N) [expr {$core_ury - $row_size(N)}]
puts "floorplan: logic bands of [format %.1f $band_height] um"

set grid [[ord::get_db_tech] getManufacturingGrid]

# The outer macros of a row are flush with the core's east and west edges,
# and a middle one is centred.
foreach {row names orient} $macro_rows {
    set count [llength $names]
    for {set i 0} {$i < $count} {incr i} {
        set inst [find_macro $block [lindex $names $i]]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$i == 0} {
            set x $core_llx
        } elseif {$i == $count - 1} {
            set x [expr {$core_urx - $width}]
        } else {
            set x [expr {($core_llx + $core_urx - $width) / 2.0}]
        }
        set x [snap $x $core_llx $site_width]
        set y [expr {round($row_bottom($row) * $dbu / $grid) * $grid / double($dbu)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set macro_box([lindex $names $i]) [list $x $y [expr {$x + $width}] [expr {$y + $row_size($row)}]]
    }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# SRAM READ REGISTERS
# Each macro drives its read-data registers with no buffer, and its output
# pins take at most 64 fF, so every read register is fixed in front of its
# own output pin, just outside the halo: port A in the row nearest the
# macro, port B in the next one. The spacing allows for the wider scan
# flop that replaces each register after the floorplan.
set flop_width [expr {[[[ord::get_db] findMaster $scan_flop_cell] getWidth] / double($dbu)}]

proc row_segment {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
            return $row
        }
    }
    error "no row at ($x $y)"
}

foreach {row names orient} $macro_rows {
    foreach name $names {
        set macro [find_macro $block $name]
        lassign $macro_box($name) x1 y1 x2 y2
        foreach port {A B} step {0 1} {
            if {$orient eq "R0"} {
                set index [expr {floor(($y1 - $macro_halo - $core_lly) / $row_height + 1e-6) - 1 - $step}]
            } else {
                set index [expr {ceil(($y2 + $macro_halo - $core_lly) / $row_height - 1e-6) + $step}]
            }
            set row_y [expr {$core_lly + ($index + 0.5) * $row_height}]

            set targets {}
            foreach iterm [$macro getITerms] {
                if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]]} {
                    continue
                }
                set register ""
                foreach load [[$iterm getNet] getITerms] {
                    if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] eq $flop_cell} {
                        set register [$load getInst]
                    }
                }
                if {$register eq ""} {
                    error "[$macro getName]/[[$iterm getMTerm] getName] drives no read register"
                }
                set pin_box [$iterm getBBox]
                lappend targets [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] $register]
            }

            # Each register goes in front of its pin, pushed east of its
            # neighbour where they would touch and west of the row's end.
            set placed {}
            set next_free $x1
            foreach target [lsort -real -index 0 $targets] {
                lassign $target pin_x register
                set x [snap [expr {max($pin_x - $flop_width / 2.0, $next_free)}] $core_llx $site_width]
                if {$x < $next_free - 1e-6} {
                    set x [expr {$x + $site_width}]
                }
                lappend placed [list $x $register]
                set next_free [expr {$x + $flop_width}]
            }
            set segment [row_segment $block [expr {round(($x1 + $x2) / 2.0 * $dbu)}] [expr {round($row_y * $dbu)}]]
            set limit [expr {[[$segment getBBox] xMax] / double($dbu)}]
            foreach item [lreverse $placed] {
                lassign $item x register
                set x [expr {min($x, [snap [expr {$limit - $flop_width}] $core_llx $site_width])}]
                $register setOrient [$segment getOrient]
                $register setLocation [expr {round($x * $dbu)}] [[$segment getBBox] yMin]
                $register setPlacementStatus FIRM
                set limit $x
            }
        }
    }
}

# The gap between rows M1 and M2 holds no rows after the cut, and the
# blockage keeps the placer from spreading into it during global placement.
lassign $macro_box(acc_re) m2_llx m2_lly m2_urx m2_ury
lassign $macro_box(cap_buf3) m1_llx m1_lly m1_urx m1_ury
create_blockage -region [list $core_llx $m2_ury $core_urx $m1_lly]

# PINS
set band1_low [expr {[lindex $macro_box(cap_buf3) 3] + $macro_halo}]
set band1_high [expr {[lindex $macro_box(cap_buf0) 1] - $macro_halo}]
set_io_pin_constraint -region left:$band1_low-$band1_high \
    -pin_names [get_ports {in_valid in_ready in_data[*] in_chain[*]}]
set_io_pin_constraint -region right:$band1_low-$band1_high \
    -pin_names [get_ports {out_valid out_ready out_data[*] out_chain[*]}]

# AXI4-Lite enters at the mouths of the two north channels: the write
# channels in the west one, the read channels in the east one.
set west_mouth_low [expr {[lindex $macro_box(cap_buf0) 2] + $macro_halo}]
set west_mouth_high [expr {[lindex $macro_box(cap_buf1) 0] - $macro_halo}]
set east_mouth_low [expr {[lindex $macro_box(cap_buf1) 2] + $macro_halo}]
set east_mouth_high [expr {[lindex $macro_box(cap_buf2) 0] - $macro_halo}]
set_io_pin_constraint -region top:$west_mouth_low-$west_mouth_high \
    -pin_names [get_ports {s_axi_aw* s_axi_w* s_axi_b*}]
set_io_pin_constraint -region top:$east_mouth_low-$east_mouth_high \
    -pin_names [get_ports {s_axi_ar* s_axi_r*}]

proc track_x {x layer} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set origin [lindex [$grid getGridX] 0]
    set step [expr {[lindex [$grid getGridX] 1] - $origin}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set index [expr {round(($x * $dbu - $origin) / double($step))}]
    expr {($origin + $index * $step) / double($dbu)}
}

set mouth_centre [expr {($west_mouth_low + $west_mouth_high) / 2.0}]
set pin_length [lindex $clock_pin_size 1]
set north_y [expr {$die_height - $pin_length / 2.0}]
place_pin -pin_name clk_cfg -layer $clock_pin_layer -pin_size $clock_pin_size \
    -location [list [track_x $mouth_centre $clock_pin_layer] $north_y]
place_pin -pin_name rst_cfg_n -layer $clock_pin_layer -pin_size $clock_pin_size \
    -location [list [track_x [expr {$mouth_centre + $clock_pin_pitch}] $clock_pin_layer] $north_y]

# The core clock and the four scan clocks enter side by side at the south
# centre, so that their trunks to the group clock muxes run together.
set south_y [expr {$pin_length / 2.0}]
set centre [expr {$die_width / 2.0}]
set position -3
foreach port {rst_core_n scan_clk0 scan_clk1 clk_core scan_clk2 scan_clk3} {
    set x [expr {$centre + $position * $clock_pin_pitch}]
    place_pin -pin_name $port -layer $clock_pin_layer -pin_size $clock_pin_size \
        -location [list [track_x $x $clock_pin_layer] $south_y]
    incr position
}

set gap_low [expr {[lindex $macro_box(acc_up) 2] + $macro_halo}]
set gap_high [expr {[lindex $macro_box(acc_lo) 0] - $macro_halo}]
set_io_pin_constraint -region bottom:$gap_low-$gap_high \
    -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*] mbist_start mbist_done mbist_fail}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $macro_halo -exclude bottom:[expr {$centre - 4 * $clock_pin_pitch}]-[expr {$centre + 4 * $clock_pin_pitch}]

# MACRO CHECK
if {[check_macros $macro_rows] > 0} {
    exit 1
}

write_db $layout_dir/1_floorplan.odb
