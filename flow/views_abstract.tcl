source flow/settings.tcl
set top $::env(DESIGN_TOP)
set views_dir $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)

# ABSTRACT
# Every layer that the block uses is blocked over the whole die, so the
# chip can cross the block only on TopMetal2, which the grid leaves free.
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

# PIN ORDER
# One row per pin shape, edge by edge: north and south from west to east,
# east and west from south to north. A supply net has a row for each tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
set faults 0

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    set use [string tolower [$bterm getSigType]]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        puts "ERROR: port $name has no pin"
        incr faults
        continue
    }
    foreach bpin $bpins {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            puts "ERROR: pin of $name is [$bpin getPlacementStatus]"
            incr faults
            continue
        }
        set box [$bpin getBBox]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list \
            [expr {[$die yMax] - $y}] north $x \
            [expr {[$die xMax] - $x}] east $y \
            [expr {$y - [$die yMin]}] south $x \
            [expr {$x - [$die xMin]}] west $y]
        lassign [lrange [lsort -integer -stride 3 -index 0 $gaps] 0 2] gap side along
        set rank [lsearch {north east south west} $side]
        lappend rows [list $rank $along $name $direction $use $side $layer \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    }
}

set stream [open $views_dir/${top}_pins.csv w]
puts $stream "name,direction,use,side,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    puts $stream [join [lrange $row 2 end] ,]
}
close $stream
puts "views: [llength $rows] pin shapes of [llength [$block getBTerms]] ports"

if {$faults > 0} {
    puts "ERROR: $faults pins missing or not placed"
    exit 1
}
