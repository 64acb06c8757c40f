# KIT AND PLATFORM
# The standard cells' views are the flow platform's, which sign-off reads
# too: its technology LEF names the TopMetal1 via rules differently from
# the kit's own, so a DEF made with the other would not read back.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_names {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_lefs [lmap name $macro_names { string cat $kit_dir/sg13g2_sram/lef/$name.lef }]

set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set slow_macro_libs [lmap name $macro_names { string cat $kit_dir/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib }]
set rc_script $platform_dir/setRC.tcl

# CELL CHOICE
# Flops are mapped to one plain cell so that the scan swap after the
# floorplan has exactly one twin to put in. Latches, three-state drivers,
# delay cells and the physical-only cells stay out of synthesis and repair.
set flop_cell sg13g2_dfrbpq_1
set scan_flop_cell sg13g2_sdfrbpq_1
set dont_use_cells {
    sg13g2_sdf*
    sg13g2_dfrbp_*
    sg13g2_dfrbpq_2
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_dlygate*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# FLOORPLAN
set die_width 2500.0
set die_height 1667.0
set core_inset_north 40.0      ;# room for the supply taps and edge bars
set core_inset_south 40.0
set core_inset_east 10.0
set core_inset_west 10.0
set site_name CoreSite
set track_pitch_x 0.48         ;# the cells' pin grid, not the platform's tracks
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

set macro_halo 20.0
set back_to_back_gap 10.0      ;# rows M1 and M2 have no pins on the facing edges

# Rows from north to south: name, instances west to east, orientation.
# The macros' signal pins lie on their bottom edge, so R0 faces them south
# and MX north, each into its logic band.
set macro_rows {
    N  {cap_buf0 cap_buf1 cap_buf2} R0
    M1 {cap_buf3 fft_bank0 fft_bank1} MX
    M2 {acc_re acc_im} R0
    S  {acc_up acc_lo} MX
}

# Each macro's column: west or east (flush with the core's edge), centre,
# or east_of or west_of a neighbour in its row at a gap in um.
set macro_columns {
    cap_buf0 west  cap_buf1 centre  cap_buf2 east
    cap_buf3 west  fft_bank0 centre  fft_bank1 east
    acc_re west  acc_im east
    acc_up west  acc_lo east
}

# Height of band 1, between rows N and M1; empty splits the room evenly.
set north_band_height {}

# The strip between rows M1 and M2: a placement blockage over the whole
# core width (full), or only where a macro of row M1 stands (under_macros).
set back_to_back_blockage full

# Placement blockages (soft) over the edge openings, each a row and the
# two macros that bound it; empty for none.
set opening_blockages {}

# Partial blockages over channels through the corridor: west macro, east
# macro, highest cell density in percent; empty for none.
set channel_blockages {}

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set clock_pin_layer Metal4
set clock_pin_pitch 10.0       ;# between the side-by-side clock and reset pins
set clock_pin_size {0.8 2.0}
set pin_mouth_inset $macro_halo ;# pin regions end this far from a macro
set released_pins {}           ;# a released abstract whose pin places are kept
set released_pin_order {}      ;# a released abstract whose pin edges and sequence are kept
set released_pin_regions {}    ;# its pin region on each edge, low and high, um

# The AXI4-Lite channels enter between the macros of row N named with
# them, clk_cfg and rst_cfg_n at the centre of the first opening. The test
# and BIST ports enter between the two macros of row S, and the core and
# scan clocks at the south centre of the die (centre) or of that opening.
set north_pin_mouths {
    {s_axi_aw* s_axi_w* s_axi_b*} {cap_buf0 cap_buf1}
    {s_axi_ar* s_axi_r*} {cap_buf1 cap_buf2}
}
set south_pin_mouth {acc_up acc_lo}
set south_clock_place centre

# POWER GRID
set rail_width 0.44
set metal5_strap_width 2.2
set metal5_strap_pitch 75.6    ;# twenty rows
set metal5_strap_offset 20.79
set macro_strap_width 2.2
set macro_strap_pitch 25.2
set macro_strap_offset 6.3
set top_strap_width 6.0
set top_strap_pitch 75.6
set top_strap_offset 18.9
set rail_via_columns 4
set tap_size 30.0
set tap_pitch 40.0             ;# VSS tap centre east of its VDD tap
set edge_bar_width 20.0
set edge_bar_gap 4.0           ;# core edge to bar, and between neighbouring bars

# PLACEMENT
set place_density 0.60
set planned_repeater_ports {}  ;# input ports whose nets get a planned chain
set planned_repeater_cell sg13g2_buf_8
set planned_repeater_step 300.0
set keep_port_buffers 0        ;# hold the port-side nets of the port buffers
set share_macro_ties 0         ;# pins of one SRAM share tie cells
set tie_fanout 8               ;# the kit's fanout limit
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5

# CLOCK TREE
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8       ;# the kit's fanout limit binds the tree too
set clock_cluster_diameter 60
set insertion_limit 3.0
set clock_max_skew 0.25
set clock_tree_options {}     ;# further options of the tree builder, for a level to add
set sram_root_buffer sg13g2_buf_16
set sram_branch_buffer sg13g2_buf_8
set sram_repeater_step 400.0
set sram_mux_cell sg13g2_mux2_2
set clock_tap_fanout 7         ;# loads on a trunk net before an SRAM mux joins it
set sram_wire_delay 0.4         ;# ns per mm, repeated, for choosing the trunk tap
set sram_pad_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_even_step 0.03
set sram_lead_min 0.9          ;# SRAM clock pins ahead of the register mean
set sram_lead_max 1.0
set clock_pad_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set core_pad_buffer sg13g2_buf_4
set sram_lead_guard 0.01
set cfg_match_limit 0.1

# TIMING REPAIR
set setup_margin 0.10
set hold_margin 0.05
set domain_hold_uncertainty {}  ;# hold uncertainty between clk_core and clk_cfg in repair, unset for the SDC's
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set route_setup_margin 0.05
set recover_power_margin {}     ;# setup slack left by downsizing at global route, unset for no recovery

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_seed 1
set eco_lead_margin 0.005
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set hold_area_limit_pct 8.0

# LEVEL
# A derivative's settings file, named by LEVEL_SETTINGS, replaces the
# outline, rows, pin regions, tap positions and band sizes above.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
