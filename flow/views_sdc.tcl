source flow/settings.tcl
set top $::env(DESIGN_TOP)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)

# The port budgets count from the register nearest the mean clock arrival,
# so the extracted wires are read before the constraints pick that register.
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -digits 4 $views_dir/${top}_$mode.sdc
