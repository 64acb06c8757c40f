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
# Band 1 takes north_band_height where the settings give it, and band 2
# the rest.
set core_height [expr {$core_ury - $core_lly}]
if {$north_band_height eq ""} {
    set band_height [expr {($core_height - $row_height_sum - $back_to_back_gap) / 2.0}]
    set south_band_height $band_height
    puts "floorplan: logic bands of [format %.1f $band_height] um"
} else {
    set band_room [expr {$core_height - $row_height_sum - $back_to_back_gap}]
    set south_band_height [expr {$band_room - $north_band_height}]
    puts [format "floorplan: logic bands of %.1f um (band 1) and %.1f um (band 2)" $north_band_height $south_band_height]
}
set row_bottom(S) $core_lly
set row_bottom(M2) [expr {$core_lly + $row_size(S) + $south_band_height}]
set row_bottom(M1) [expr {$row_bottom(M2) + $row_size(M2) + $back_to_back_gap}]
set row_bottom(N) [expr {$core_ury - $row_size(N)}]

set grid [[ord::get_db_tech] getManufacturingGrid]

# Each macro goes to its column: flush with the core's west or east edge,
# centred, or at a gap east or west of a neighbour in its row, which is
# placed first.
proc macro_x {name} {
    global macro_columns macro_x_of macro_width core_llx core_urx site_width
    if {[info exists macro_x_of($name)]} {
        return $macro_x_of($name)
    }
    if {![dict exists $macro_columns $name]} {
        error "the settings give macro $name no column"
    }
    set column [dict get $macro_columns $name]
    set width $macro_width($name)
    switch -- [lindex $column 0] {
        west { set x $core_llx }
        east { set x [expr {$core_urx - $width}] }
        centre { set x [expr {($core_llx + $core_urx - $width) / 2.0}] }
        east_of {
            lassign $column - other gap
            set x [expr {[macro_x $other] + $macro_width($other) + $gap}]
        }
        west_of {
            lassign $column - other gap
            set x [expr {[macro_x $other] - $gap - $width}]
        }
        default { error "macro $name has an unknown column $column" }
    }
    set macro_x_of($name) [snap $x $core_llx $site_width]
    return $macro_x_of($name)
}

foreach {row names orient} $macro_rows {
    foreach name $names {
        set macro_width($name) [expr {[[[find_macro $block $name] getMaster] getWidth] / double($dbu)}]
    }
}
foreach {row names orient} $macro_rows {
    foreach name $names {
        set inst [find_macro $block $name]
        set width $macro_width($name)
        set x [macro_x $name]
        set y [expr {round($row_bottom($row) * $dbu / $grid) * $grid / double($dbu)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set macro_box($name) [list $x $y [expr {$x + $width}] [expr {$y + $row_size($row)}]]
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
# Where row M1 leaves a centre gap, the strip there is part of the
# corridor between the bands and stays open.
proc row_macro {row} {
    lindex $::macro_rows [expr {[lsearch -exact $::macro_rows $row] + 1}] 0
}
lassign $macro_box([row_macro M2]) m2_llx m2_lly m2_urx m2_ury
lassign $macro_box([row_macro M1]) m1_llx m1_lly m1_urx m1_ury
if {$back_to_back_blockage eq "full"} {
    create_blockage -region [list $core_llx $m2_ury $core_urx $m1_lly]
} else {
    foreach name [lindex $macro_rows [expr {[lsearch -exact $macro_rows M1] + 1}]] {
        lassign $macro_box($name) x1 - x2 -
        set x1 [expr {max($core_llx, $x1 - $macro_halo)}]
        set x2 [expr {min($core_urx, $x2 + $macro_halo)}]
        create_blockage -region [list $x1 $m2_ury $x2 $m1_lly]
    }
}

# The edge openings are routing channels: soft blockages keep logic out
# during global placement, and the port registers and buffers that the
# pins need may still go there.
foreach {row west east} $opening_blockages {
    lassign $macro_box($west) - y1 x1 y2
    lassign $macro_box($east) x2 - - -
    create_blockage -region [list [expr {$x1 + $macro_halo}] $y1 [expr {$x2 - $macro_halo}] $y2] -soft
    puts [format "floorplan: opening of row %s, %.1f um between %s and %s" $row [expr {$x2 - $x1}] $west $east]
}

# Partial blockages over channels that carry traffic through the
# corridor: x between two macros' facing edges, y from the bottom of row
# M2 to two halos above row M1, with a cap on the cell density.
foreach {west east density} $channel_blockages {
    set x1 [lindex $macro_box($west) 2]
    set x2 [lindex $macro_box($east) 0]
    set y1 $row_bottom(M2)
    set y2 [expr {$row_bottom(M1) + $row_size(M1) + 2.0 * $macro_halo}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
    puts [format "floorplan: channel between %s and %s, %.1f to %.1f um, at most %s%% cells" $west $east $x1 $x2 $density]
}

# PINS
# A level that drops into a released slot names that release's abstract in
# released_pins, and every signal pin takes the layer, size and place that
# the abstract gives it. Otherwise the pins are placed by region below.
proc released_pin_shapes {lef} {
    set shapes {}
    set name ""
    set channel [open $lef]
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set name [lindex $words 1] }
            END { if {[lindex $words 1] eq $name} { set name "" } }
            LAYER { set layer [lindex $words 1] }
            RECT { if {$name ne ""} { lappend shapes $name $layer [lrange $words 1 4] } }
        }
    }
    close $channel
    return $shapes
}

# The opening between two macros of an edge row, inset from both.
proc mouth {pair} {
    lassign $pair west east
    list [expr {[lindex $::macro_box($west) 2] + $::pin_mouth_inset}] \
        [expr {[lindex $::macro_box($east) 0] - $::pin_mouth_inset}]
}

if {$released_pins ne ""} {
    set placed 0
    foreach {name layer box} [released_pin_shapes $released_pins] {
        if {$name in {VDD VSS}} {
            continue
        }
        lassign $box x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
            -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        incr placed
    }
    set ports [llength [get_ports *]]
    puts "floorplan: $placed pins placed as in $released_pins, $ports ports"
    if {$placed != $ports} {
        puts "ERROR: the released abstract places $placed pins, the design has $ports ports"
        exit 1
    }
} elseif {$released_pin_order ne ""} {
    # Each signal pin keeps the edge, layer, size and place in the sequence
    # along its edge that the released abstract gives it. Its position maps
    # linearly from the released pin region of its edge to this floorplan's,
    # and a pin that the map would bring closer to its neighbour than a
    # released gap of under 2 um keeps that gap, to stay off the next track.
    set band1_low [expr {[lindex $macro_box([row_macro M1]) 3] + $macro_halo}]
    set band1_high [expr {[lindex $macro_box([row_macro N]) 1] - $macro_halo}]
    lassign [mouth [lindex $north_pin_mouths 1]] north_low north_high
    lassign [mouth $south_pin_mouth] south_low south_high
    set regions [dict create north [list $north_low $north_high] south [list $south_low $south_high] \
        west [list $band1_low $band1_high] east [list $band1_low $band1_high]]

    set channel [open $released_pin_order]
    regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [read $channel] - released_width released_height
    close $channel
    foreach side {north south west east} {
        set edge_pins($side) {}
    }
    foreach {name layer box} [released_pin_shapes $released_pin_order] {
        if {$name in {VDD VSS}} {
            continue
        }
        lassign $box x1 y1 x2 y2
        if {$x1 <= 0.0} {
            lappend edge_pins(west) [list [expr {($y1 + $y2) / 2.0}] $name $layer $box]
        } elseif {$x2 >= $released_width} {
            lappend edge_pins(east) [list [expr {($y1 + $y2) / 2.0}] $name $layer $box]
        } elseif {$y1 <= 0.0} {
            lappend edge_pins(south) [list [expr {($x1 + $x2) / 2.0}] $name $layer $box]
        } elseif {$y2 >= $released_height} {
            lappend edge_pins(north) [list [expr {($x1 + $x2) / 2.0}] $name $layer $box]
        } else {
            error "released pin $name lies on no edge"
        }
    }

    proc track_position {value layer axis} {
        set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
        set origin [lindex $positions 0]
        set step [expr {[lindex $positions 1] - $origin}]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set index [expr {ceil(($value * $dbu - $origin) / double($step) - 1e-6)}]
        expr {($origin + $index * $step) / double($dbu)}
    }

    set placed 0
    foreach side {north south west east} {
        lassign [dict get $released_pin_regions $side] old_low old_high
        lassign [dict get $regions $side] new_low new_high
        set scale [expr {($new_high - $new_low) / ($old_high - $old_low)}]
        set axis [expr {$side in {north south} ? "x" : "y"}]
        set previous_old {}
        foreach pin [lsort -real -index 0 $edge_pins($side)] {
            lassign $pin old name layer box
            lassign $box x1 y1 x2 y2
            set width [expr {$x2 - $x1}]
            set height [expr {$y2 - $y1}]
            set new [expr {$new_low + ($old - $old_low) * $scale}]
            if {$previous_old ne "" && $old - $previous_old < 2.0} {
                set new [expr {max($new, $previous_new + $old - $previous_old)}]
            }
            set new [track_position $new $layer $axis]
            switch -- $side {
                north { set location [list $new [expr {$die_height - $height / 2.0}]] }
                south { set location [list $new [expr {$height / 2.0}]] }
                west { set location [list [expr {$width / 2.0}] $new] }
                east { set location [list [expr {$die_width - $width / 2.0}] $new] }
            }
            place_pin -pin_name $name -layer $layer -pin_size [list $width $height] -location $location
            set previous_old $old
            set previous_new $new
            incr placed
        }
        if {$previous_new > $new_high} {
            puts [format "ERROR: the %s pins end at %.2f um, beyond their region's %.2f um" $side $previous_new $new_high]
            exit 1
        }
    }
    set ports [llength [get_ports *]]
    puts "floorplan: $placed pins placed in the edge order of $released_pin_order, $ports ports"
    if {$placed != $ports} {
        puts "ERROR: the released abstract orders $placed pins, the design has $ports ports"
        exit 1
    }
} else {
    set band1_low [expr {[lindex $macro_box([row_macro M1]) 3] + $macro_halo}]
    set band1_high [expr {[lindex $macro_box([row_macro N]) 1] - $macro_halo}]
    set_io_pin_constraint -region left:$band1_low-$band1_high \
        -pin_names [get_ports {in_valid in_ready in_data[*] in_chain[*]}]
    set_io_pin_constraint -region right:$band1_low-$band1_high \
        -pin_names [get_ports {out_valid out_ready out_data[*] out_chain[*]}]

    # AXI4-Lite enters at the mouths of the north openings that the settings
    # name for each group of channels, clk_cfg and rst_cfg_n at the first.
    foreach {ports pair} $north_pin_mouths {
        lassign [mouth $pair] low high
        set_io_pin_constraint -region top:$low-$high -pin_names [get_ports $ports]
    }
    lassign [mouth [lindex $north_pin_mouths 1]] west_mouth_low west_mouth_high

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
    # centre of the die or of the south opening, so that their trunks to the
    # group clock muxes run together.
    set south_y [expr {$pin_length / 2.0}]
    lassign [mouth $south_pin_mouth] gap_low gap_high
    if {$south_clock_place eq "centre"} {
        set centre [expr {$die_width / 2.0}]
    } else {
        set centre [expr {($gap_low + $gap_high) / 2.0}]
    }
    set position -3
    foreach port {rst_core_n scan_clk0 scan_clk1 clk_core scan_clk2 scan_clk3} {
        set x [expr {$centre + $position * $clock_pin_pitch}]
        place_pin -pin_name $port -layer $clock_pin_layer -pin_size $clock_pin_size \
            -location [list [track_x $x $clock_pin_layer] $south_y]
        incr position
    }

    set_io_pin_constraint -region bottom:$gap_low-$gap_high \
        -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*] mbist_start mbist_done mbist_fail}]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance $macro_halo -exclude bottom:[expr {$centre - 4 * $clock_pin_pitch}]-[expr {$centre + 4 * $clock_pin_pitch}]

}

# MACRO CHECK
if {[check_macros $macro_rows] > 0} {
    exit 1
}

write_db $layout_dir/1_floorplan.odb
