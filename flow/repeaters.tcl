# PLANNED REPEATERS
# A long net from an input port to a few sinks gets a chain of equal
# buffers at most planned_repeater_step apart, placed along the net's path
# (across the edge first, then along it), with the last one beside the
# sinks. Chain and nets are dont_touch, so that repair leaves them as built
# instead of stringing small buffers along the net.
proc bterm_xy {bterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        error "port [$bterm getName] has no placed pin"
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc sink_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The leaf pins behind a net, through the buffers that placement's repair
# put on it, which are gathered for removal.
proc net_leaves {net buffers_name} {
    upvar $buffers_name buffers
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend buffers $inst
            lappend leaves {*}[net_leaves [[$inst findITerm X] getNet] buffers]
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}

proc plan_repeaters {block port_name} {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "no port $port_name"
    }
    set net [$bterm getNet]
    set buffers {}
    set sinks [net_leaves $net buffers]
    if {[llength $sinks] == 0} {
        error "port $port_name drives no cell"
    }
    foreach inst $buffers {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set master [[ord::get_db] findMaster $::planned_repeater_cell]
    if {$master eq "NULL"} {
        error "no cell $::planned_repeater_cell"
    }

    lassign [bterm_xy $bterm] start_x start_y
    lassign [sink_centre $sinks] end_x end_y
    set span_x [expr {$end_x - $start_x}]
    set span_y [expr {$end_y - $start_y}]
    set length [expr {abs($span_x) + abs($span_y)}]
    set count [expr {max(1, int(ceil($length / $::planned_repeater_step)))}]

    # The sinks move to the last repeater's output; the port keeps the
    # first repeater's input.
    foreach iterm $sinks {
        $iterm disconnect
    }
    set stem [string map {[ _ ] _} $port_name]
    set input $net
    set created {}
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / double($count)}]
        if {$along <= abs($span_y)} {
            set x $start_x
            set y [expr {$start_y + ($span_y < 0 ? -$along : $along)}]
        } else {
            set y $end_y
            set rest [expr {$along - abs($span_y)}]
            set x [expr {$start_x + ($span_x < 0 ? -$rest : $rest)}]
        }
        set output [odb::dbNet_create $block ${stem}_repeater${index}_net]
        set inst [odb::dbInst_create $block $master ${stem}_repeater$index]
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $output
        place_near $inst $x $y
        lappend created $inst
        set input $output
    }
    foreach iterm $sinks {
        $iterm connect $input
    }

    foreach inst $created {
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
    $net setDoNotTouch 1
    puts [format "planned repeaters: %s, %d x %s over %.0f um to %d sinks at (%.1f, %.1f), %d repair buffers removed" \
              $port_name $count $::planned_repeater_cell $length [llength $sinks] $end_x $end_y [llength $buffers]]
    return $created
}
