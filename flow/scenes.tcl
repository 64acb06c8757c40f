# LIBRARIES
# Both corners are loaded, each scene naming its own files, so setup is
# timed on the slow delays and hold on the fast ones in every mode.
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_macro_libs [lmap name $macro_names { string cat $kit_dir/sg13g2_sram/lib/${name}_fast_1p32V_m55C.lib }]
set slow_libs [concat [list $slow_cell_lib] $slow_macro_libs]
set fast_libs [concat [list $fast_cell_lib] $fast_macro_libs]

proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# MODES AND SCENES
# The shift and capture constraints read the scan stage's port groups, so
# they can be read only once the chains exist.
set timing_modes {func shift capture}

proc read_mode_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    # The corners give the first mode its two scenes. The others get theirs
    # before their constraints are read, since these query the registers.
    read_sdc -mode [lindex $::timing_modes 0] constraints/[lindex $::timing_modes 0].sdc
    foreach mode [lrange $::timing_modes 1 end] {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
        read_sdc -mode $mode constraints/$mode.sdc
    }
    set_mode [lindex $::timing_modes 0]
}
