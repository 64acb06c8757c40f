source flow/settings.tcl

set top $::env(DESIGN_TOP)
set out_dir $::env(UNIT_SIZE_DIR)
set netlist $::env(UNIT_SIZE_NETLIST)
file mkdir $out_dir

# LIBRARIES AND NETLIST
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top

# CELL CLASSES
# Layout cells are told apart by the names that the flow and the router's
# repair give them, synthesis cells by their hierarchical or numbered names.
# Every delay cell is counted as a hold cell, because hold repair also
# resizes port and repair buffers into delay cells. A cell that fits no
# class stops the run.
set classes {
    synthesis_logic synthesis_buffer scan_flop plain_flop lockup_latch
    clock_gate clock_mux clock_tree hold_cell port_buffer repair_buffer
    remapped_logic scan_out_buffer tie macro filler
}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}

foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]

    if {[regexp {^sg13g2_(fill|decap)_} $master]} {
        set class filler
    } elseif {$master in $macro_names} {
        set class macro
    } elseif {$master in {sg13g2_tiehi sg13g2_tielo}} {
        set class tie
    } elseif {$master eq $scan_flop_cell} {
        set class scan_flop
    } elseif {$master eq $flop_cell} {
        set class plain_flop
    } elseif {[regexp {^sg13g2_dl[hl]} $master]} {
        set class lockup_latch
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set class clock_gate
    } elseif {[string match clock_mux_* $name]} {
        set class clock_mux
    } elseif {[regexp {^(clkbuf_|clock_)} $name]} {
        set class clock_tree
    } elseif {$master in $hold_cells || [string match hold* $name]} {
        set class hold_cell
    } elseif {[string match scan_out_buffer* $name]} {
        set class scan_out_buffer
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        set class port_buffer
    } elseif {[regexp {^(rebuffer|load_slew|fanout|max_cap)[0-9]+$} $name]} {
        set class repair_buffer
    } elseif {[regexp {^remap[0-9]+$} $name]} {
        set class remapped_logic
    } elseif {[regexp {^(_[0-9]+_$|u_|cap_buf[0-9]\.|fft_bank[0-9]\.|acc_)} $name]} {
        if {[string match sg13g2_buf_* $master]} {
            set class synthesis_buffer
        } else {
            set class synthesis_logic
        }
    } else {
        error "cell $name ($master) fits no class"
    }

    incr count($class)
    set area($class) [expr {$area($class) + [get_property $cell area]}]
}

# SCAN FLOP AREA
set flop_area [get_property [get_lib_cells */$flop_cell] area]
set scan_flop_area [get_property [get_lib_cells */$scan_flop_cell] area]
set scan_extra [expr {$count(scan_flop) * ($scan_flop_area - $flop_area)}]

# REPORT
set placed 0
set placed_area 0.0
set report [open $out_dir/layout_cells.rpt w]
puts $report "netlist            $netlist"
puts $report [format "%-18s %7s %12s" class cells area_um2]
foreach class $classes {
    puts $report [format "%-18s %7d %12.1f" $class $count($class) $area($class)]
    if {$class ni {macro filler}} {
        incr placed $count($class)
        set placed_area [expr {$placed_area + $area($class)}]
    }
}
puts $report [format "%-18s %7d %12.1f" standard_cells $placed $placed_area]
puts $report [format "%-18s %7d %12.1f" scan_flop_extra $count(scan_flop) $scan_extra]
close $report
