source flow/settings.tcl

set equiv_dir $::env(EQUIV_DIR)
set inputs $equiv_dir/inputs
set top $::env(DESIGN_TOP)

# MODE
# In capture mode both sides are wrapped in a top of their own that hands
# every clock sink the one aligned capture pulse, so the wrappers' ports
# differ from the block's.
# In shift mode the reference is no RTL but the shift register that the
# chain order describes (tests/shift_reference.py), and both wrappers show
# scan_out alone. Both reset ports are held high with test_mode and
# scan_en, as the tester holds them while it shifts: in test mode they
# reach the flops' clears through the synchronizers' bypass muxes, and a
# free reset would let the prover hold flops at 0. All six clocks count,
# so a functional clock that still reached a flop in shift would show.
set mode functional
if {[info exists ::env(EQUIV_MODE)]} {
    set mode $::env(EQUIV_MODE)
}
set rtl_files $::env(RTL_FILES)
set rtl_parameters [list CONJ_TAPS=$::env(CONJ_TAPS)]
set rtl_library_dirs $::env(RTL_LIBRARY_DIRS)
switch $mode {
    functional {
        set clocks $::env(DESIGN_CLOCKS)
        set constants {scan_en: 0, test_mode: 0}
    }
    capture {
        set top $::env(EQUIV_CAPTURE_TOP)
        lappend rtl_files $::env(EQUIV_CAPTURE_REFERENCE)
        set clocks {scan_clk clk_core clk_cfg}
        set constants {scan_en: 0, test_mode: 1}
    }
    shift {
        set top $::env(EQUIV_SHIFT_TOP)
        set rtl_files [list $::env(EQUIV_SHIFT_REFERENCE)]
        set rtl_parameters {}
        set rtl_library_dirs {}
        set clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3 clk_core clk_cfg}
        set constants {scan_en: 1, test_mode: 1, rst_core_n: 1, rst_cfg_n: 1}
    }
    default {
        puts "equiv: unknown mode $mode"
        exit 1
    }
}
set netlist_files [lsort [glob -directory $inputs -tails netlist*.v]]

# REFERENCE
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
set rtl_options [list -top $top]
foreach parameter $rtl_parameters {
    lappend rtl_options -parameter $parameter
}
foreach dir $rtl_library_dirs {
    lappend rtl_options -library_dir $dir
}
read_rtl {*}$rtl_options {*}$rtl_files

# The RTL ties the scan outputs low and only the scan stage connects them,
# so they are left out of the reference and of the netlist's copy. The
# capture wrappers have none.
if {$mode eq "functional"} {
    remove_ports scan_out
}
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
if {[llength $unknowns] > 0 && $mode eq "shift"} {
    # Paired registers leave golden_x at free, and a shift register has no x.
    puts "equiv: the shift reference has [llength $unknowns] findings of unknown values"
    foreach line $unknowns {
        puts "  $line"
    }
    exit 1
} elseif {[llength $unknowns] > 0} {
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
puts $job "  - [quoted [concat [lmap file $netlist_files { string cat inputs/ $file }] inputs/reference.v.boxes]]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted [concat [list $slow_cell_lib] $slow_macro_libs]]"
if {$mode eq "shift"} {
    # The reference's flops carry the names of the netlist's scan flops, and
    # each is paired with its namesake, register by register: a flop out of
    # the order's place must show, although a shift register with two flops
    # swapped is equal to the netlist under another pairing. A clock gate
    # of the netlist counts as the enable of its flops, so its enable has to
    # be 1 in shift as the reference's flops have none.
    puts $job "mode: strict"
    puts $job "registers: paired"
    puts $job "clock_gates: as_enables"
} else {
    puts $job "mode: replace"
    puts $job "golden_x: $golden_x"
}
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# Several clocks need the control rule off, so glitches and crossings are
# left to the crossing check and the testbench.
puts $job "control_rule: off"
# The scan flops take D in the functional and capture modes and SCD in
# shift. The clock muxes and the reset bypass follow test_mode.
puts $job "constants: {$constants}"
# The synthesis stages guide a proof against the RTL, and the shift
# reference is none.
if {$mode ne "shift"} {
    puts $job "hints: [quoted inputs/stages]"
}
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET_S)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
