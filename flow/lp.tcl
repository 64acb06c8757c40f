# POWER-RECOVERY LEVEL (eelpout_iqc_lp)
# Sourced after flow/settings.tcl when LEVEL_SETTINGS names this file. The
# level is a drop-in for release 1.1: outline, macro rows, taps, grid and
# pins are the block's. What follows is the level's own.

# PINS
# Every signal pin where release 1.1's abstract has it.
set released_pins handoff/eelpout_iqc.lef

# TIES
# About 130 constant pins a macro, each with a tie cell of its own in
# release 1.1; neighbouring pins share one, up to the fanout limit.
set share_macro_ties 1

# CLOCK TREE
# The kit's fanout limit of 8 caps a leaf cluster, but release 1.1's 1,715
# leaves average 3.5 sinks, since a 60 um diameter splits most clusters.
set clock_cluster_diameter 100

# POWER RECOVERY
# Downsizing stops at the guard band of 0.10 ns plus the 0.12 ns by which
# the flow's timing was kinder than sign-off's on release 1.0.
set recover_power_margin 0.22

# HOLD BETWEEN THE DOMAINS
# Release 1.1 lets the chip's clk_cfg edge come 0.155 ns early and
# 0.104 ns late. The first routed level kept 0.151 ns of cfg to core hold
# at the fast corner on sign-off's parasitics (run lp-g), so repair aims
# 0.12 ns above the SDC's 0.05 ns between the two clocks.
set domain_hold_uncertainty 0.17
