# SHARED TIES
# Repair gives every constant pin of an SRAM its own tie cell, about 130 a
# macro. Pins of one macro that take the same constant share a tie, up to
# the kit's fanout limit, in runs of neighbouring pins along the edge.
proc share_macro_ties {block fanout} {
    set removed 0
    set kept 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set ties [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach other [$net getITerms] {
                set driver [$other getInst]
                set master [[$driver getMaster] getName]
                if {$driver ne $inst && $master in {sg13g2_tiehi sg13g2_tielo}} {
                    lassign [iterm_position $iterm] x y
                    dict lappend ties $master [list $x $y $iterm $driver]
                }
            }
        }
        dict for {master loads} $ties {
            set loads [lsort -real -index 0 [lsort -real -index 1 $loads]]
            for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
                set run [lrange $loads $first [expr {$first + $fanout - 1}]]
                set keeper [lindex $run 0 3]
                set keeper_net [[lindex $run 0 2] getNet]
                foreach load [lrange $run 1 end] {
                    lassign $load x y iterm driver
                    set net [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $keeper_net
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $net
                    incr removed
                }
                incr kept
            }
        }
    }
    puts "share_macro_ties: $kept ties serve the SRAM pins, $removed removed"
}

proc iterm_position {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
