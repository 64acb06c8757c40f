source flow/settings.tcl
set top $::env(DESIGN_TOP)
set views_dir $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK)
set faults 0

proc fault {text} {
    puts "ERROR: $text"
    incr ::faults
}

proc finish {summary} {
    if {$::faults > 0} {
        puts "views check $::check: $::faults faults"
        exit 1
    }
    puts "views check $::check: ok, $summary"
}

proc read_slow_libraries {} {
    read_liberty $::slow_cell_lib
    foreach lib $::slow_macro_libs {
        read_liberty $lib
    }
}

# PIN ORDER
# Every other view is held to the pin order, which is read off the database.
set pins_file $views_dir/${top}_pins.csv
set stream [open $pins_file]
set header [gets $stream]
while {[string match {#*} $header]} {
    set header [gets $stream]
}
if {$header ne "name,direction,use,side,layer,x_um,y_um"} {
    fault "$pins_file starts with '$header'"
}
set ports [dict create]
set points [dict create]
set signals [dict create]
while {[gets $stream line] >= 0} {
    lassign [split $line ,] name direction use side layer x y
    if {![string is double -strict $x] || ![string is double -strict $y]} {
        fault "$pins_file: unreadable row '$line'"
        continue
    }
    dict set ports $name $direction
    dict lappend points $name [list $x $y]
    if {$use eq "signal"} {
        dict set signals $name $direction
    }
}
close $stream
if {[dict size $signals] == 0} {
    fault "$pins_file lists no signal port"
    finish ""
}

switch -- $check {
    abstract {
        # ABSTRACT
        read_lef $tech_lef
        read_lef $views_dir/$top.lef
        set master ""
        foreach lib [[ord::get_db] getLibs] {
            set found [$lib findMaster $top]
            if {$found ne "NULL"} {
                set master $found
            }
        }
        if {$master eq ""} {
            fault "$top.lef has no macro $top"
            finish ""
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set seen {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            lappend seen $name
            if {![dict exists $ports $name]} {
                fault "LEF pin $name is no port of the database"
                continue
            }
            set direction [string tolower [$mterm getIoType]]
            if {$direction ne [dict get $ports $name]} {
                fault "LEF pin $name is $direction, the database has [dict get $ports $name]"
            }
            set box [$mterm getBBox]
            foreach point [dict get $points $name] {
                lassign $point x y
                set x [expr {round($x * $dbu)}]
                set y [expr {round($y * $dbu)}]
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                    fault "LEF pin $name does not cover the database's pin at ([lindex $point 0] [lindex $point 1])"
                }
            }
        }
        dict for {name direction} $ports {
            if {$name ni $seen} {
                fault "port $name has no LEF pin"
            }
        }
        # TopMetal2 belongs to the chip, so no obstruction may cover it.
        set layers {}
        foreach obstruction [$master getObstructions] {
            lappend layers [[$obstruction getTechLayer] getName]
        }
        set layers [lsort -unique $layers]
        if {"TopMetal2" in $layers} {
            fault "the abstract blocks TopMetal2"
        }
        finish [format "%d pins, %.1f x %.1f um, obstructions on %s" [llength $seen] \
            [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [join $layers {, }]]
    }

    model {
        # TIMING MODEL
        # An input that drives nothing in the netlist has no arc to carry,
        # and the mode holds test_mode and scan_en constant, so they and the
        # scan inputs behind them reach no timed path either.
        set corner $::env(VIEWS_CORNER)
        read_slow_libraries
        read_verilog $views_dir/$top.v
        link_design $top
        set static_inputs {test_mode scan_en}
        set unloaded {}
        foreach port [all_inputs] {
            if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
                lappend unloaded [get_full_name $port]
            }
        }

        set file $views_dir/${top}_$corner.lib
        read_liberty $file
        set cell [get_lib_cells -quiet ${top}_$corner/$top]
        if {[llength $cell] != 1} {
            fault "$file has no cell $top in library ${top}_$corner"
            finish ""
        }

        set model_pins [dict create]
        foreach pin [get_lib_pins -of_objects $cell] {
            dict set model_pins [get_name $pin] [get_property $pin direction]
        }
        dict for {name direction} $signals {
            if {![dict exists $model_pins $name]} {
                fault "the model lacks port $name"
            } elseif {[dict get $model_pins $name] ne $direction} {
                fault "the model has $name as [dict get $model_pins $name], the database as $direction"
            }
        }
        dict for {name direction} $model_pins {
            if {![dict exists $signals $name]} {
                fault "the model has $name, which is no port of the database"
            }
        }

        set roles [dict create]
        set timed [dict create]
        set related [dict create]
        set clocks {}
        foreach arc_set [$cell timing_arc_sets] {
            set role [$arc_set role]
            dict incr roles $role
            set to [[$arc_set to] name]
            dict set timed $to 1
            if {[$arc_set from] ne "NULL"} {
                dict lappend related $to [[$arc_set from] name]
            }
            if {$role eq "max clock tree path"} {
                lappend clocks $to
            }
        }

        # Every clock port needs its insertion delay, and each scan port its
        # arcs against the shift clock of its group.
        foreach port [dict keys $signals] {
            if {[regexp {^(clk_core|clk_cfg|scan_clk\d+)$} $port] && $port ni $clocks} {
                fault "the model has no clock tree path for $port"
            }
            if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> kind chain]} {
                set shift_clock scan_clk[expr {$chain / 2}]
                set sources [expr {[dict exists $related $port] ? [lsort -unique [dict get $related $port]] : {}}]
                if {$sources ne [list $shift_clock]} {
                    fault "$port has arcs against [expr {[llength $sources] ? $sources : {no clock}}], not $shift_clock alone"
                }
            }
        }
        set stream [open $views_dir/${top}_$corner.lib]
        set model_text [read $stream]
        close $stream
        if {![regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;} $model_text -> leakage] || $leakage <= 0.0} {
            fault "the model gives no leakage"
            set leakage 0.0
        }
        set untimed {}
        set exempt 0
        dict for {name direction} $model_pins {
            if {[dict exists $timed $name]} {
                continue
            }
            set static [expr {$name in $unloaded}]
            foreach pattern $static_inputs {
                if {[string match $pattern $name]} {
                    set static 1
                }
            }
            if {$direction eq "input" && $static} {
                incr exempt
                continue
            }
            lappend untimed $name
        }
        if {[llength $untimed] > 0} {
            fault "the model has no arc at [llength $untimed] ports: [lrange $untimed 0 9]"
        }
        if {[llength $clocks] == 0} {
            fault "the model has no clock tree path"
        }

        # The clock-to-output and clock tree delay at the smallest slew and
        # load, read from each corner's file, so that the corners compare.
        foreach other $::env(VIEWS_CORNERS) {
            set stream [open $views_dir/${top}_$other.lib]
            set text [read $stream]
            close $stream
            foreach {kind type} {output rising_edge tree max_clock_tree_path} {
                set latest 0.0
                set pattern [string cat "timing_type : $type;" {[^\}]*cell_rise\([^)]*\) \{\s*values\("([0-9.eE+-]+)}]
                foreach {match value} [regexp -all -inline $pattern $text] {
                    set latest [expr {max($latest, $value)}]
                }
                dict set delays $other $kind $latest
            }
        }
        set output [dict get $delays $corner output]
        set tree [dict get $delays $corner tree]
        if {$output <= 0.0} {
            fault "the model has no clock-to-output delay table"
        }
        dict for {other figures} $delays {
            set faster [expr {[string match fast_* $corner] && [string match slow_* $other]}]
            if {$faster && [dict get $figures output] <= $output} {
                fault [format "clock-to-output %.3f ns is not below the %s model's %.3f ns" $output $other [dict get $figures output]]
            }
        }

        set summary {}
        dict for {role count} $roles {
            lappend summary "$count $role"
        }
        finish [format "%s: %d pins, %d inputs untimed by design (%d drive nothing), clocks %s, clock tree up to %.3f ns, clock-to-output up to %.3f ns, leakage %.4f mW, arcs: %s" \
            $corner [dict size $model_pins] $exempt [llength $unloaded] [join [lsort $clocks] {, }] $tree $output [expr {$leakage * 1e-9}] [join $summary {, }]]
    }

    netlist {
        # NETLIST AND PARASITICS
        read_slow_libraries
        read_verilog $views_dir/$top.v
        link_design $top
        set netlist_ports {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            lappend netlist_ports $name
            if {![dict exists $signals $name]} {
                fault "netlist port $name is no signal port of the database"
            } elseif {[get_property $port direction] ne [dict get $signals $name]} {
                fault "netlist port $name is [get_property $port direction], the database has [dict get $signals $name]"
            }
        }
        dict for {name direction} $signals {
            if {$name ni $netlist_ports} {
                fault "the netlist lacks port $name"
            }
        }
        set cells [llength [get_cells *]]

        # Every driver must take its parasitics from the corner's SPEF.
        set corner $::env(VIEWS_CORNER)
        read_spef $views_dir/${top}_$corner.spef
        with_output_to_variable report report_parasitic_annotation
        if {![regexp {Found (\d+) unannotated drivers} $report -> bare]
            || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
            fault "unreadable annotation report: $report"
            finish ""
        }
        if {$bare + $partial > 0} {
            fault "$corner SPEF leaves $bare drivers without parasitics and $partial in part"
        }
        finish "$cells instances, [llength $netlist_ports] ports, $corner SPEF on every driver"
    }

    power_netlist {
        # NETLIST WITH SUPPLIES
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
        read_slow_libraries
        read_verilog $views_dir/$top.pg.v
        link_design $top
        # Every cell needs its power and ground joined, or LVS sees it float.
        set supplies {}
        set floating 0
        foreach inst [[ord::get_db_block] getInsts] {
            set joined {}
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                    lappend joined $type
                    lappend supplies [[$iterm getNet] getName]
                }
            }
            if {"POWER" ni $joined || "GROUND" ni $joined} {
                incr floating
                if {$floating <= 10} {
                    fault "[$inst getName] ([[$inst getMaster] getName]) has no joined power or ground pin"
                }
            }
        }
        if {$floating > 10} {
            fault "[expr {$floating - 10}] more instances without a joined power or ground pin"
        }
        set supplies [lsort -unique $supplies]
        set cells [llength [[ord::get_db_block] getInsts]]
        finish "$cells instances, supply nets [join $supplies {, }]"
    }

    sdc {
        # CONSTRAINTS
        set mode $::env(VIEWS_MODE)
        read_slow_libraries
        read_verilog $views_dir/$top.v
        link_design $top
        read_sdc $views_dir/${top}_$mode.sdc
        set clocks [lmap clock [all_clocks] { get_name $clock }]
        if {[llength $clocks] == 0} {
            fault "$mode constraints create no clock"
        }
        finish "$mode: clocks [join $clocks {, }]"
    }

    chains {
        # SCAN CHAIN DESCRIPTION
        # The description must name real ports and every scan flop of the
        # netlist exactly once, with chains balanced within 5%.
        read_slow_libraries
        read_verilog $views_dir/$top.v
        link_design $top
        set scan_flops [dict create]
        foreach cell [get_cells *] {
            if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
                dict set scan_flops [string map {\\ {}} [get_full_name $cell]] 0
            }
        }
        set file $views_dir/${top}_scan_chains.txt
        set stream [open $file]
        set chains [dict create]
        set declared {}
        set chain ""
        set field ""
        set number 0
        while {[gets $stream line] >= 0} {
            incr number
            if {[string match {#*} $line] || [string trim $line] eq ""} {
                continue
            }
            if {[regexp {^(chains|cells)\s+(\d+)$} $line -> key value]} {
                dict set declared $key $value
            } elseif {[regexp {^chain (\d+)$} $line -> chain]} {
                dict set chains $chain [dict create cells {}]
            } elseif {$chain ne "" && [regexp {^  (group|shift_clock|scan_in|scan_out|length|out_inverted)\s+(\S+)$} $line -> key value]} {
                dict set chains $chain $key $value
            } elseif {$chain ne "" && $line eq "  cells"} {
            } elseif {$chain ne "" && [regexp {^\s+(\d+) ([01]) (\S+)\s+(\S+)$} $line -> position parity master name]} {
                set cells [dict get $chains $chain cells]
                if {$position != [llength $cells] + 1} {
                    fault "$file line $number: position $position out of order"
                }
                dict set chains $chain cells [lappend cells $name]
                if {![dict exists $scan_flops $name]} {
                    fault "$file line $number: $name is no scan flop of the netlist"
                } elseif {[dict get $scan_flops $name]} {
                    fault "$file line $number: $name is on a chain twice"
                } else {
                    dict set scan_flops $name 1
                }
            } else {
                fault "$file line $number: unreadable '$line'"
            }
        }
        close $stream

        set lengths {}
        dict for {chain fields} $chains {
            foreach key {group shift_clock scan_in scan_out length out_inverted} {
                if {![dict exists $fields $key]} {
                    fault "chain $chain has no $key"
                    dict set fields $key ""
                }
            }
            set length [llength [dict get $fields cells]]
            lappend lengths $length
            if {[dict get $fields length] ne $length} {
                fault "chain $chain gives length [dict get $fields length] and lists $length cells"
            }
            foreach {key direction} {scan_in input scan_out output shift_clock input} {
                set port [dict get $fields $key]
                if {![dict exists $signals $port] || [dict get $signals $port] ne $direction} {
                    fault "chain $chain: $key '$port' is no $direction port of the pin order"
                }
            }
            if {[dict get $fields shift_clock] ne "scan_clk[dict get $fields group]"} {
                fault "chain $chain: group [dict get $fields group] shifts on [dict get $fields shift_clock]"
            }
        }
        set missing [dict keys [dict filter $scan_flops value 0]]
        if {[llength $missing] > 0} {
            fault "[llength $missing] scan flops of the netlist are on no chain, the first [lindex $missing 0]"
        }
        if {[dict size $chains] == 0} {
            fault "$file describes no chain"
            finish ""
        }
        if {![dict exists $declared chains] || [dict get $declared chains] != [dict size $chains]} {
            fault "$file declares [expr {[dict exists $declared chains] ? [dict get $declared chains] : {no}}] chains and describes [dict size $chains]"
        }
        set total [tcl::mathop::+ {*}$lengths]
        if {![dict exists $declared cells] || [dict get $declared cells] != $total} {
            fault "$file declares [expr {[dict exists $declared cells] ? [dict get $declared cells] : {no}}] cells and lists $total"
        }
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        if {$longest > 1.05 * $shortest} {
            fault "chains range from $shortest to $longest cells, over 5% apart"
        }
        finish "[dict size $chains] chains, $total of [dict size $scan_flops] scan flops, $shortest to $longest cells"
    }

    default {
        fault "no check named $check"
        finish ""
    }
}
