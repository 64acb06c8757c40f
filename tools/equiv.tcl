source flow/settings.tcl

set equiv_dir $::env(EQUIV_DIR)
set inputs $equiv_dir/inputs
set top $::env(DESIGN_TOP)

# REFERENCE
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
set rtl_options [list -top $top -parameter CONJ_TAPS=$::env(CONJ_TAPS)]
foreach dir $::env(RTL_LIBRARY_DIRS) {
    lappend rtl_options -library_dir $dir
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# The RTL ties the scan outputs low and only the scan stage connects them,
# so they are left out of the reference and of the netlist's copy.
remove_ports scan_out
write_reference -findings $inputs/reference.findings $inputs/reference.v

# UNKNOWN VALUES
# Where the reference holds an x (a read past the end of an array, say),
# the netlist may give any value there, so the job lets an x match either.
set stream [open $inputs/reference.findings]
set unknowns {}
foreach line [split [read $stream] \n] {
    if {[regexp {^(x|undriven|full_case|parallel_case) } $line]} {
        lappend unknowns $line
    }
}
close $stream
set golden_x free
if {[llength $unknowns] > 0} {
    set golden_x dont_care
    puts "equiv: golden_x dont_care for [llength $unknowns] findings of the reference"
    foreach line $unknowns {
        puts "  $line"
    }
}

# JOB
proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set job [open $equiv_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted {inputs/reference.v inputs/reference.v.boxes}]"
puts $job "  - [quoted {inputs/netlist.v inputs/reference.v.boxes}]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted [concat [list $slow_cell_lib] $slow_macro_libs]]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $::env(DESIGN_CLOCKS)]"
# Several clocks need the control rule off, so glitches and crossings are
# left to the crossing check and the testbench.
puts $job "control_rule: off"
# Functional mode only: the scan flops take D and the clock muxes the
# functional clocks.
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "hints: [quoted inputs/stages]"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET_S)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
