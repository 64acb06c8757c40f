# DERIVATIVE WITH 512-WORD CAPTURE BUFFERS (eelpout_iqc_cap512)
# Sourced after flow/settings.tcl when LEVEL_SETTINGS names this file. The
# outline, rows and pins follow from eight macros, two of them the capture
# pair; all else is the block's. The floorplan is derived in the
# implementation plan, section "Release 1.6 floorplan as built".

# OUTLINE
# 1.5 to 1 at 53% with the level's own first routed cells (883,168 um2 on
# the trial die of 2,450 x 1,633 um, run cap512-trial) and the block's
# core insets: (W - 20)(H - 80) = 1,979,602 / 0.53 gives H = 1,625.0 um.
set die_width 2437.5
set die_height 1625.0

# MACRO ROWS
# The block's four rows, each now with two macros flush with the core's
# west and east edges. Rows N and M1 keep centre gaps of about 1,020 and
# 985 um, which hold cells; the gaps of rows M1 and M2 overlap, so the
# strip between them stays open there as the corridor between the bands.
set macro_rows {
    N  {cap_buf01 cap_buf23} R0
    M1 {fft_bank0 fft_bank1} MX
    M2 {acc_re acc_im} R0
    S  {acc_up acc_lo} MX
}

set macro_columns {
    cap_buf01 west  cap_buf23 east
    fft_bank0 west  fft_bank1 east
    acc_re west  acc_im east
    acc_up west  acc_lo east
}

set back_to_back_blockage under_macros

# PINS
# Release 1.1's edges and order. The AXI4-Lite pins, clk_cfg and rst_cfg_n
# enter through the gap of row N, the test, BIST, clock and reset pins
# through the opening of row S, and the stream pins on band 1's west and
# east edges. The regions of release 1.1 that the pins map from are its
# floorplan's: from cap_buf0's east to cap_buf2's west edge, the opening
# of row S and band 1, each a halo in from the macros.
set north_pin_mouths {
    {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} {cap_buf01 cap_buf23}
}
set released_pin_order handoff/eelpout_iqc.lef
set released_pin_regions {
    north {732.91 1766.56}
    south {715.57 1783.84}
    west {1078.26 1468.43}
    east {1078.26 1468.43}
}

# TIMING REPAIR
# The compact derivative, the other level with a floorplan of its own,
# kept 0.010 ns of hold at the fast corner with the block's 0.05 ns margin
# (run compact-try1) and 0.073 ns with 0.10 ns.
set hold_margin 0.10

# HOLD BETWEEN THE DOMAINS
# The chip's clock divider is release 1.1's, whose clk_cfg edge may come
# 0.155 ns early and 0.104 ns late, so repair aims 0.12 ns above the SDC's
# 0.05 ns between the two clocks, as releases 1.3.1 and 1.4 do.
set domain_hold_uncertainty 0.17
