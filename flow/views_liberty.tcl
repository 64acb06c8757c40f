source flow/settings.tcl
set top $::env(DESIGN_TOP)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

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
# The functional constraints are read without their port drivers, because
# write_timing_model would count the driving cell into every arc and the
# chip's own drivers then come on top. The command is put back afterwards.
rename set_driving_cell views_set_driving_cell
set ::skipped_drivers 0
proc set_driving_cell {args} {
    incr ::skipped_drivers
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
puts "views: $::skipped_drivers set_driving_cell commands left out"

# Port loads set after the parasitics are timed wrongly until the SPEF is
# read again.
read_spef $::env(VIEWS_SPEF)

# MODEL
puts [format "views: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
