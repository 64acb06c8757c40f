set fault $::env(IR_FAULT)
set case_dir $::env(IR_CASE_DIR)
file mkdir $case_dir

read_db $::env(IR_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpins [[$block findBTerm VDD] getBPins]

switch $fault {
    single_tap {
        # The west tap on the south edge stays the only VDD pin, so the chip
        # feeds the net at one point. Every tap shape and edge bar remains.
        set kept ""
        foreach bpin $bpins {
            set box [lindex [$bpin getBoxes] 0]
            if {[$box yMin] == [$die yMin] && ($kept eq "" || [$box xMin] < $kept_x)} {
                set kept $bpin
                set kept_x [$box xMin]
            }
        }
        if {$kept eq ""} {
            error "VDD has no pin on the south edge"
        }
        foreach bpin $bpins {
            if {$bpin ne $kept} {
                odb::dbBPin_destroy $bpin
            }
        }
        puts "fault: VDD keeps one of [llength $bpins] pins"
    }
    no_tap {
        foreach bpin $bpins {
            odb::dbBPin_destroy $bpin
        }
        puts "fault: VDD loses all [llength $bpins] pins"
    }
    live_enable {
        # One SRAM enable is moved onto the output of a flop, which shift
        # toggles, so the memory is no longer idle.
        set macro_name cap_buf0.u_macro
        if {[info exists ::env(IR_CASE_MACRO)] && $::env(IR_CASE_MACRO) ne ""} {
            set macro_name $::env(IR_CASE_MACRO).u_macro
        }
        set macro [$block findInst $macro_name]
        set enable [$macro findITerm A_MEN]
        set flop ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
                set flop $inst
                break
            }
        }
        $enable disconnect
        $enable connect [[$flop findITerm Q] getNet]
        puts "fault: $macro_name/A_MEN on [[[$flop findITerm Q] getNet] getName]"
    }
    default {
        error "no case $fault"
    }
}

write_db $case_dir/$fault.odb
