source flow/settings.tcl

set layout_dir build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
    set layout_dir $::env(LAYOUT_DIR)
}
set database $layout_dir/final.odb
if {[info exists ::env(IR_DB)]} {
    set database $::env(IR_DB)
}
set report_dir build/power
if {[info exists ::env(POWER_DIR)]} {
    set report_dir $::env(POWER_DIR)
}
file mkdir $report_dir
file delete -force $report_dir/ir_shift.rpt
if {![file exists $database]} {
    error "$database is missing"
}

# TYPICAL CORNER
# Power and drop are judged at the typical corner, as sign-off judges the
# full-load drop.
set supply_voltage 1.2
set limit_pct 2.0
set limit_mv [expr {$supply_voltage * $limit_pct * 10.0}]

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach name $macro_names {
    read_liberty $kit_dir/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib
}
read_db $database
read_sdc constraints/shift.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# PARASITICS
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$routed_nets > 0} {
    set rules_file $platform_dir/rcx_patterns.rules
    if {![file exists $rules_file]} {
        error "the routed database needs the extraction rules $rules_file"
    }
    extract_parasitics -ext_model_file $rules_file
    write_spef $report_dir/ir_shift.spef
    read_spef $report_dir/ir_shift.spef
    set parasitics "extracted from $routed_nets routed nets"
} else {
    source $rc_script
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# GRID RESISTANCE
# The flow's databases keep the timing values of set_layer_rc in their
# layers, which give Metal1 ten times the kit's sheet resistance and the
# vias a tenth of theirs. The grid is solved with the technology LEF's own
# values, as sign-off solves it, so they are read back into the layers
# once the signal parasitics are in place.
set grid_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1}
set restored {}
set lef [open $tech_lef r]
set layer_name ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
        set layer_name ""
    } elseif {$layer_name in $grid_layers && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?(\S+)\s*;} $line -> value]} {
        [$tech findLayer $layer_name] setResistance $value
        lappend restored $layer_name
    }
}
close $lef
foreach layer_name $grid_layers {
    if {$layer_name ni $restored} {
        error "$tech_lef gives no resistance for $layer_name"
    }
}

# PORTS
# The tester's values on the data inputs are taken to change as often as
# the scan data. The power analysis does not follow set_case_analysis, so
# the ports that the shift constraints hold get their values here too, and
# both resets stay released for the whole shift.
set_power_activity -input -activity 0.5 -duty 0.5 -clock scan_clk0
set_power_activity -input_ports [get_ports {test_mode scan_en rst_core_n rst_cfg_n}] -activity 0 -duty 1
set_power_activity -input_ports [get_ports {clk_core clk_cfg}] -activity 0 -duty 0

# REGISTERS
# Random scan data flips every flop with probability one half per shift.
# The SRAMs are idle, so their read data holds.
set macros {}
foreach name $macro_names {
    lappend macros {*}[get_cells -hierarchical -filter "ref_name==$name"]
}
set planned 0
foreach {row names orient} $macro_rows {
    incr planned [llength $names]
}
if {[llength $macros] != $planned} {
    error "$database has [llength $macros] SRAMs, the floorplan places $planned"
}
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    if {[get_property $cell ref_name] ni $macro_names} {
        lappend flops $cell
    }
}
if {[llength $flops] == 0} {
    error "no flops found in $database"
}
set_power_activity -pins [get_pins -of_objects $flops -filter "direction==output"] \
    -activity 0.5 -duty 0.5 -clock scan_clk0
set_power_activity -pins [get_pins -of_objects $macros -filter "direction==output"] -activity 0 -duty 0.5

# SRAM ENABLES
# Every memory enable is gated by test_mode in its wrapper, so each must
# come out constant low from the held ports. One that toggles would mean
# the SRAMs are not idle and the workload is not the shift workload.
set live_enables {}
foreach pin [get_pins -of_objects $macros -filter "lib_pin_name=~*MEN"] {
    lassign [get_property $pin activity] density duty
    if {$density != 0.0 || $duty != 0.0} {
        lappend live_enables "[get_full_name $pin] ($density, $duty)"
    }
}
if {[llength $live_enables] > 0} {
    error "[llength $live_enables] SRAM enables are not held low in shift, first [lindex $live_enables 0]"
}

# SUPPLY TAPS
# The chip feeds each net only at its TopMetal1 pins, so a source is put
# on each pin and checked to lie on a TopMetal1 shape of its own net.
set top_layer [$tech findLayer TopMetal1]
set tap_counts {}
foreach {net_name volts} [list VDD $supply_voltage VSS 0.0] {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "$net_name has no block pin"
    }
    set shapes {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach sbox [$wire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $top_layer} {
                lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }

    set sources [open $report_dir/ir_shift_$net_name.vsrc w]
    set taps 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $top_layer} {
                continue
            }
            set on_shape 0
            foreach shape $shapes {
                lassign $shape x1 y1 x2 y2
                if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
                    set on_shape 1
                }
            }
            if {!$on_shape} {
                error "$net_name pin at ([$box xMin] [$box yMin]) dbu is on no TopMetal1 shape of the net"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
            puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
            incr taps
        }
    }
    close $sources
    if {$taps == 0} {
        error "$net_name has no TopMetal1 pin to feed it"
    }
    dict set tap_counts $net_name $taps
}

# Each solve reads back the voltage of every cell supply pin and returns
# the worst drop in mV with its place.
proc solve_net {net_name volts label} {
    set sources $::report_dir/ir_shift_$net_name.vsrc
    set voltages $::report_dir/ir_shift_${label}_$net_name.csv
    file delete -force $voltages
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
    if {![file exists $voltages]} {
        error "analyze_power_grid wrote no voltages for $net_name"
    }

    set file [open $voltages r]
    gets $file header
    set worst -1.0
    set place ""
    set pins 0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        set x [lindex $fields end-2]
        set y [lindex $fields end-1]
        if {[llength $fields] < 6 || ![string is double -strict $voltage]} {
            close $file
            error "unparsed line in $voltages: $line"
        }
        set drop [expr {abs($voltage - $volts) * 1000.0}]
        if {$drop > $worst} {
            set worst $drop
            set place [format "%s at (%.1f, %.1f) um" [join [lrange $fields 0 end-5] ,] $x $y]
        }
        incr pins
    }
    close $file
    if {$pins == 0} {
        error "$voltages holds no supply pins"
    }
    return [list $worst $place]
}

# The text report is read back, so a group that it leaves out stops the run.
proc read_power {file_name} {
    set file [open $file_name r]
    set text [read $file]
    close $file
    set groups {}
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
            error "$file_name has no $group line"
        }
        dict set groups $group [expr {$total * 1000.0}]
    }
    return $groups
}

# TRANSITION DENSITY
# Propagated transition densities count every input transition at each
# gate output, so in the XOR trees of the multipliers and adders many nets
# reach several transitions per shift. The figure is reported beside the
# judged one, not judged.
report_power -digits 4 > $report_dir/ir_shift_density_power.rpt
set density_power [read_power $report_dir/ir_shift_density_power.rpt]
set density_drops {}
foreach {net_name volts} [list VDD $supply_voltage VSS 0.0] {
    dict set density_drops $net_name [solve_net $net_name $volts density]
}

# ZERO-DELAY ACTIVITY
# Shift data is new and random in every cycle, so a gate output that is
# high with probability p changes with probability 2p(1 - p) per shift
# when glitches are not counted, as sign-off counts them. The duties are
# all read before any is set, because each setting moves the propagation
# below it.
set gate_outputs {}
foreach pin [get_pins -hierarchical -filter "direction==output"] {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated" && [llength [get_property $pin clocks]] == 0} {
        lappend gate_outputs $pin $duty
    }
}
foreach {pin duty} $gate_outputs {
    set_power_activity -pins $pin -activity [expr {2.0 * $duty * (1.0 - $duty)}] -duty $duty -clock scan_clk0
}

report_power -digits 4 > $report_dir/ir_shift_power.rpt
set power [read_power $report_dir/ir_shift_power.rpt]
set drops {}
foreach {net_name volts} [list VDD $supply_voltage VSS 0.0] {
    dict set drops $net_name [solve_net $net_name $volts zero_delay]
}

# REPORT
set lines {}
lappend lines "Shift-mode static IR drop"
lappend lines [format "%-18s %s" database $database]
lappend lines [format "%-18s %s" corner "typical, $supply_voltage V, 25 C"]
lappend lines [format "%-18s %s" parasitics $parasitics]
lappend lines [format "%-18s technology LEF, Metal1 %.3f ohm/sq, Via1 %.1f ohm, TopMetal1 %.3f ohm/sq" grid \
    [[$tech findLayer Metal1] getResistance] [[$tech findLayer Via1] getResistance] [[$tech findLayer TopMetal1] getResistance]]
lappend lines [format "%-18s %s" activity \
    "[llength $flops] flops at 0.5 per 25 ns shift, [expr {[llength $gate_outputs] / 2}] gate outputs at 2p(1-p), SRAM enables low"]
lappend lines [format "%-18s %.2f mW (sequential %.2f, combinational %.2f, clock %.2f, SRAM %.2f)" power_mw \
    [dict get $power Total] [dict get $power Sequential] [dict get $power Combinational] \
    [dict get $power Clock] [dict get $power Macro]]
lappend lines [format "%-18s %.2f mV of %.1f V (%.1f %%) per net" limit $limit_mv $supply_voltage $limit_pct]

set over {}
foreach net_name {VDD VSS} {
    lassign [dict get $drops $net_name] drop place
    set taps [dict get $tap_counts $net_name]
    lappend lines [format "%-18s %.2f mV (%.2f %%), taps %d, worst %s" ${net_name}_drop \
        $drop [expr {$drop / ($supply_voltage * 10.0)}] $taps $place]
    if {$drop > $limit_mv} {
        lappend over [format "%s %.2f mV over %.2f mV" $net_name $drop $limit_mv]
    }
}

lappend lines [format "%-18s %.2f mW, VDD %.2f mV, VSS %.2f mV (propagated transition density, not judged)" density_figure \
    [dict get $density_power Total] \
    [lindex [dict get $density_drops VDD] 0] [lindex [dict get $density_drops VSS] 0]]

if {[llength $over] > 0} {
    lappend lines [format "%-18s FAIL %s" verdict [join $over {, }]]
} else {
    lappend lines [format "%-18s PASS both nets within the limit" verdict]
}

set report [open $report_dir/ir_shift.rpt w]
foreach line $lines {
    puts $report $line
    puts $line
}
close $report

if {[llength $over] > 0} {
    exit 1
}
exit 0
