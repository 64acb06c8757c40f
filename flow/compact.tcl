# COMPACT DERIVATIVE (eelpout_iqc_compact)
# Sourced after flow/settings.tcl when LEVEL_SETTINGS names this file. It
# replaces what follows from the derivative's slot of 2,250 x 1,500 um; all
# else is the block's. The floorplan is derived in the implementation plan,
# section "Compact derivative: floorplan as built".

# OUTLINE
# The slot, 1.5 to 1, with the block's core insets.
set die_width 2250.0
set die_height 1500.0

# MACRO ROWS
# Rows N and S are full, and rows M1 and M2 leave centre gaps that overlap
# by about 824 um: the corridor between the bands, which also holds the
# group clock muxes at the die centre. The two FFT banks stand over and
# under the corridor, fft_bank0 in row N facing band 1 and fft_bank1 in row
# S facing band 2, so the butterfly in the corridor reaches both straight
# across a band. With fft_bank0 at a corner of the corridor in row M1, all
# its traffic to the butterfly turned that corner and overflowed it.
set macro_rows {
    N  {cap_buf0 fft_bank0 cap_buf1} R0
    M1 {cap_buf3 cap_buf2} MX
    M2 {acc_re acc_im} R0
    S  {acc_up fft_bank1 acc_lo} MX
}

# Neighbours in a full row stand 10 um apart, as rows M1 and M2 do, and
# the rest of the row's width is one opening: row N between fft_bank0 and
# cap_buf1 (111 um), row S between fft_bank1 and acc_lo (146 um). Both lie
# over the east end of the corridor, so one straight channel runs from the
# north edge to the south edge.
set macro_columns {
    cap_buf0 west  fft_bank0 {east_of cap_buf0 10.0}  cap_buf1 east
    cap_buf3 west  cap_buf2 east
    acc_re west  acc_im east
    acc_up west  fft_bank1 {east_of acc_up 10.0}  acc_lo east
}

# BANDS
# Band 1 (rows N to M1) holds the real-time spine, the capture and the
# cfg domain; band 2 (rows M2 to S) and the corridor hold the statistics,
# the tap update, the analyzer control and the BIST sequencer.
set north_band_height 370.0

set back_to_back_blockage under_macros
set opening_blockages {N fft_bank0 cap_buf1 S fft_bank1 acc_lo}

# PINS
# All AXI4-Lite channels, clk_cfg and rst_cfg_n enter through the opening
# of row N; the test and BIST ports and the core and scan clocks through
# the opening of row S. Pins go on Metal2 and Metal4 there, since 112 AXI
# pins at two tracks apart need more than one layer in 91 um.
set pin_mouth_inset 10.0
set pin_layer_vertical {Metal2 Metal4}
set north_pin_mouths {
    {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} {fft_bank0 cap_buf1}
}
set south_pin_mouth {fft_bank1 acc_lo}
set south_clock_place opening

# SUPPLY TAPS
# The rule of flow/pdn.tcl, from the die width: VDD centred at W/6 - 40,
# W/2 - 40 and 5W/6 - 40 um, VSS 40 um east of each, on both edges. At
# W = 2,250 um: VDD at x = 335, 1,085 and 1,835 um, VSS at 375, 1,125 and
# 1,875 um.
set tap_centres_vdd {335 1085 1835}
set tap_centres_vss {375 1125 1875}

# PLACEMENT
set place_density 0.60

# TIMING REPAIR
# With the block's hold margin of 0.05 ns the first routed derivative
# (run compact-try1) kept 0.010 ns of hold at the fast corner, on an input
# register next to its in_data pin: the estimates before routing read
# about 0.04 ns more than extraction on such short paths. A margin of
# 0.10 ns gave 0.073 ns there (run compact-hold-try) for 1,700 um2 more of
# hold cells, and setup came out 0.18 ns better.
set hold_margin 0.10
