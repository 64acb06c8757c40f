source flow/settings.tcl
set case_dir $::env(FANOUT_CASE_DIR)
set wanted $::env(FANOUT_SINKS)
file mkdir $case_dir

set stream [open $::env(FANOUT_NETS)]
set names [lsearch -all -inline -not [lmap line [split [read $stream] \n] { string trim $line }] {}]
close $stream

read_db $::env(FANOUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# SINKS OF A NET
# Counted as the report counts them: input pins but antenna diodes, and
# output ports.
proc sink_count {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
            incr sinks
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr sinks
        }
    }
    return $sinks
}

# The first listed net below the wanted count gets buffers on it until it
# has exactly that many sinks. They stay unplaced, which the report does not
# read.
set target ""
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]]
    }
    if {$net ne "NULL" && [sink_count $net] < $wanted} {
        set target $net
        break
    }
}
if {$target eq ""} {
    error "no listed net has fewer than $wanted sinks"
}
set master [$db findMaster sg13g2_buf_1]
set index 0
while {[sink_count $target] < $wanted} {
    set load [odb::dbInst_create $block $master fanout_case_load$index]
    [$load findITerm A] connect $target
    incr index
}
puts "fault: [$target getName] has [sink_count $target] sinks, $index of them added"
write_db $case_dir/extra_sinks.odb
