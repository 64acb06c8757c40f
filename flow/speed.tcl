# 135 MHZ SPEED GRADE (eelpout_iqc_135)
# Sourced after flow/settings.tcl when LEVEL_SETTINGS names this file. The
# grade is a drop-in for release 1.1: outline, macro rows, taps, grid and
# pins are the block's. What follows is the grade's own.

# PERIODS
# The functional constraints read these from the environment; the grade's
# make sets the same two numbers there.
set core_period 7.407
set cfg_period 14.814
foreach {name value} [list CORE_PERIOD_NS $core_period CFG_PERIOD_NS $cfg_period] {
    if {![info exists ::env($name)] || $::env($name) != $value} {
        error "$name must be $value for the speed grade, not [expr {[info exists ::env($name)] ? $::env($name) : {unset}}]"
    }
}

# PINS
# Every signal pin where release 1.1's abstract has it.
set released_pins handoff/eelpout_iqc.lef

# PLACEMENT
# The core reset's 1.2 mm from its south pin to the synchronizer gets a
# planned chain; repair filled it with 17 small buffers in release 1.0.
set planned_repeater_ports {rst_core_n}

# Setup repair at 7.407 ns took out the input buffer of s_axi_araddr[4]
# (run speed-try0), which sign-off's port buffer rule forbids, so the port
# buffers are held.
set keep_port_buffers 1

# SRAM CLOCK LEAD
# The lead window of the block, 0.90 to 1.00 ns ahead of the clk_core
# register mean, stays. The implementation plan derives it for the grade
# (Release 1.3, SRAM lead window) from the SRAM path report of run
# speed-try1: on sign-off's parasitics at the slow corner the read alone
# allows the lead to fall to 0.34 ns and the accumulator's B_DIN write to
# rise to 1.55 ns, while the macros' input hold, as repaired, sits close
# to the lead that was built.
set sram_lead_min 0.9
set sram_lead_max 1.0

# TIMING REPAIR
# With 0.05 ns the first routed grade kept -0.004 ns of hold at the fast
# corner on in_data[2]'s input register (run speed-try0).
set hold_margin 0.10

# HOLD BETWEEN THE DOMAINS
# Release 1.1 lets the chip's clk_cfg edge come 0.155 ns early and
# 0.104 ns late. Release 1.3 allowed only 0.075 ns early, the hold slack
# of its worst clk_cfg to clk_core path at the fast corner on sign-off's
# parasitics, since repair aimed at the SDC's 0.05 ns between the two
# clocks. As the power-recovery level does, repair aims 0.12 ns above it.
set domain_hold_uncertainty 0.17
