source flow/settings.tcl
set top $::env(DESIGN_TOP)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# CORNER LIBRARIES
# Each model is written in a session of its own with only its corner's
# libraries loaded. With both corners in one session the fast model takes
# the slow clock-to-output, which hides hold misses at the chip level.
switch -- $corner {
    slow_1p08V_125C {
        set libs [list $slow_cell_lib {*}$slow_macro_libs]
    }
    fast_1p32V_m40C {
        set libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
        foreach name $macro_names {
            lappend libs $kit_dir/sg13g2_sram/lib/${name}_fast_1p32V_m55C.lib
        }
    }
    default {
        puts "ERROR: no libraries for corner $corner"
        exit 1
    }
}
foreach lib $libs {
    read_liberty $lib
}

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The constraints are read without their port drivers, because
# write_timing_model would count the driving cell into every arc and the
# chip's own drivers then come on top. The command is put back afterwards.
rename set_driving_cell views_set_driving_cell
set ::skipped_drivers 0
proc set_driving_cell {args} {
    incr ::skipped_drivers
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
puts "views: $mode $::skipped_drivers set_driving_cell commands left out"

# Port loads set after the parasitics are timed wrongly until the SPEF is
# read again.
read_spef $::env(VIEWS_SPEF)

# MODEL
# The functional model is the base of the corner's view. The test modes'
# models only lend their scan clock arcs to it.
puts [format "views: %s %s setup WNS %.3f ns, hold WNS %.3f ns" $corner $mode [worst_slack -max] [worst_slack -min]]
file mkdir $views_dir/parts
write_timing_model -library_name ${top}_$corner $views_dir/parts/${top}_${corner}_$mode.lib

# LEAKAGE
# Only the leakage column is read, so every input is taken as still.
if {$mode eq "func"} {
    set_power_activity -input -activity 0 -duty 0.5
    with_output_to_variable report { report_power -digits 6 }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $report -> leakage] || ![string is double -strict $leakage]} {
        puts "ERROR: no total leakage in the power report"
        exit 1
    }
    set stream [open $views_dir/parts/${top}_${corner}_leakage.txt w]
    puts $stream $leakage
    close $stream
    puts [format "views: %s leakage %.4f mW" $corner [expr {$leakage * 1000.0}]]
}
