source flow/settings.tcl

set top $::env(DESIGN_TOP)
set out_dir $::env(UNIT_SIZE_DIR)
set conj_taps $::env(CONJ_TAPS)
file mkdir $out_dir

# LIBRARIES
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef

set_dont_use $dont_use_cells
set_tie_cells -per_port
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
# Every module is kept, but logic is optimized across the borders first
# and only then grouped into the modules. The cells other than buffers are
# then those of the flat synthesis, so the units add up to its count.
set_keep_hierarchy -all -across

set rtl_options [list -top $top -parameter CONJ_TAPS=$conj_taps]
foreach dir $::env(RTL_LIBRARY_DIRS) {
    lappend rtl_options -library_dir $dir
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/func.sdc

set observers [get_cells -hierarchical *obs_q*]
if {[llength $observers] == 0} {
    error "no scan observation registers (*obs_q*) found"
}
set_dont_touch $observers

# SYNTHESIS
synthesize
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist -flat -paths $out_dir/$top.units.v

# SRAM OBSERVATION LOGIC
# The fold gates can be grouped into the SRAM wrapper or into the unit that
# drives the macro, so they are found by their fanout: a gate belongs to the
# observation logic when every reader of its outputs is an observation flop
# or another such gate.
set observer_cells [get_cells *obs_q*]
set observation [dict create]
foreach cell $observer_cells {
    dict set observation [get_full_name $cell] flop
}
foreach cell [get_fanin -to [get_pins *obs_q*/D] -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $observation $name] && [get_property $cell ref_name] ne $flop_cell} {
        dict set observation $name fold
    }
}

set changed 1
while {$changed} {
    set changed 0
    dict for {name kind} $observation {
        if {$kind ne "fold"} {
            continue
        }
        set exclusive 1
        foreach pin [get_pins -of_objects [get_cell $name] -filter "direction == output"] {
            set net [get_nets -of_objects $pin]
            if {[llength [get_ports -quiet -of_objects $net]] > 0} {
                set exclusive 0
            }
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                if {![dict exists $observation [get_full_name [get_cells -of_objects $load]]]} {
                    set exclusive 0
                }
            }
        }
        if {!$exclusive} {
            dict unset observation $name
            set changed 1
        }
    }
}

foreach cell [get_cells *u_cg_obs*] {
    dict set observation [get_full_name $cell] clock_gate
}

# UNITS
# The first path element names the unit, and inside an SRAM wrapper the
# second one does. The port sharing at the top level and the wrappers'
# enables and read registers form one unit, because the grouping after
# optimization puts the same multiplexers on either side of that border.
# Buffers, ties and macros are counted apart, as the size check counts them.
set unit_of_instance {
    u_input_stage   input_stage
    u_corrector     corrector
    u_output_stage  output_stage
    u_capture       capture
    u_fft           fft
    u_stats         statistics
    u_tap_update    tap_update
    u_analyzer_ctrl analyzer_control
    u_regs          registers
    u_core_cmd      registers
    u_mbist         bist
    u_rst_core      reset_sync
    u_rst_cfg       reset_sync
}
set units {
    input_stage corrector output_stage capture fft statistics tap_update
    analyzer_control registers bist sram_ports sram_observation reset_sync
}
foreach unit $units {
    set count($unit) 0
    set flops($unit) 0
    set area($unit) 0.0
}
set buffers 0
set ties 0
set macros 0
set moved [dict create]

set masters [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set path [split $name /]
    set head [lindex $path 0]
    dict incr masters $master

    if {[string match sg13g2_buf_* $master]} {
        incr buffers
        continue
    }
    if {$master in {sg13g2_tiehi sg13g2_tielo}} {
        incr ties
        continue
    }
    if {$master in $macro_names} {
        incr macros
        continue
    }

    if {[dict exists $observation $name]} {
        set unit sram_observation
        if {[llength $path] == 1} {
            dict incr moved top_level
        } elseif {![string match *u_port_* $name]} {
            dict incr moved $head
        }
    } elseif {[llength $path] == 1} {
        set unit sram_ports
    } elseif {[dict exists $unit_of_instance $head]} {
        set unit [dict get $unit_of_instance $head]
    } elseif {[regexp {^(cap_buf|fft_bank|acc_)} $head]} {
        if {[lindex $path 1] eq "u_collar"} {
            set unit bist
        } else {
            set unit sram_ports
        }
    } else {
        error "cell $name is in no known unit"
    }

    incr count($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    if {$master eq $flop_cell} {
        incr flops($unit)
    }
}

# FLAT SYNTHESIS
# The flow's own synthesis gives the cells that the units must add up to,
# compared master by master with buffers aside.
set flat_report $::env(SYNTH_DIR)/cell_usage.rpt
set channel [open $flat_report]
set flat_masters [dict create]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3 && [regexp {^(sg13g2_|RM_)} [lindex $line 2]]} {
        dict set flat_masters [lindex $line 2] [lindex $line 0]
    }
}
close $channel
if {[dict size $flat_masters] == 0} {
    error "$flat_report lists no cells"
}

set flat_logic 0
dict for {master number} $flat_masters {
    if {![string match sg13g2_buf_* $master] && $master ni {sg13g2_tiehi sg13g2_tielo} && $master ni $macro_names} {
        incr flat_logic $number
    }
}
set unlike_masters {}
foreach master [lsort -unique [concat [dict keys $flat_masters] [dict keys $masters]]] {
    if {[string match sg13g2_buf_* $master]} {
        continue
    }
    set flat_number [expr {[dict exists $flat_masters $master] ? [dict get $flat_masters $master] : 0}]
    set unit_number [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
    if {$flat_number != $unit_number} {
        lappend unlike_masters "$master $flat_number $unit_number"
    }
}

# REPORT
set total 0
set total_flops 0
set total_area 0.0
set report [open $out_dir/unit_size.rpt w]
puts $report "design             $top"
puts $report "conj_taps          $conj_taps"
puts $report [format "%-18s %7s %7s %12s" unit cells flops area_um2]
foreach unit $units {
    puts $report [format "%-18s %7d %7d %12.1f" $unit $count($unit) $flops($unit) $area($unit)]
    incr total $count($unit)
    incr total_flops $flops($unit)
    set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-18s %7d %7d %12.1f" logic_cells $total $total_flops $total_area]
puts $report "buffers            $buffers"
puts $report "ties               $ties"
puts $report "macros             $macros"
puts $report "all_cells          [llength [get_cells *]]"
puts $report "flat_logic_cells   $flat_logic"
puts $report "difference         [expr {$total - $flat_logic}]"
puts $report "unlike_masters     [llength $unlike_masters]"
foreach line $unlike_masters {
    puts $report "unlike master, flat and here: $line"
}
dict for {head number} $moved {
    puts $report "observation gates grouped under $head: $number"
}
close $report
