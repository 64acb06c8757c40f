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
