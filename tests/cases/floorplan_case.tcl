set case $::env(FLOORPLAN_CASE)
set case_dir $::env(FLOORPLAN_CASE_DIR)
file mkdir $case_dir

# SETTINGS
set settings $case_dir/$case.settings.tcl
set out [open $settings w]
puts $out "source [file normalize flow/settings.tcl]"
switch $case {
  settings {
    puts $out "set macro_halo 10.0"
  }
  routing_layers {
    puts $out "set signal_layers Metal2-TopMetal1"
  }
}
close $out
source $settings

if {$case eq "die"} {
  set die_width [expr {$die_width + 100.0}]
}
if {$case eq "core_insets"} {
  set core_inset_west 4.0
}

# NETLIST
# Two chains of three flops in each group, with one clock gate, one
# synchronizer first stage, the ten macros and one port of each kind.
set chains {}
for {set n 0} {$n < 8} {incr n} {
  set flops {}
  for {set i 0} {$i < 3} {incr i} {
    lappend flops "chain${n}_flop$i"
  }
  lappend chains $flops
}
lset chains 0 1 {u_rst_core.meta_n$_DFF_P_}
lset chains 1 1 gated_flop
if {$case eq "chain_balance"} {
  lset chains 3 [concat [lindex $chains 3] [list [lindex $chains 2 end]]]
  lset chains 2 [lrange [lindex $chains 2] 0 end-1]
}
if {$case eq "chain_ends"} {
  lset chains 0 [list chain0_flop0 chain0_flop2 {u_rst_core.meta_n$_DFF_P_}]
}

proc escaped {name} {
  return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}]
}

set v [open $case_dir/$case.v w]
puts $v "module eelpout_iqc (clk_core, rst_core_n, clk_cfg, rst_cfg_n, in_valid, in_ready, out_valid, out_ready,"
puts $v "  s_axi_awvalid, s_axi_awready, test_mode, scan_en, scan_clk0, scan_clk1, scan_clk2, scan_clk3,"
puts $v "  scan_in, scan_out, mbist_start, mbist_done);"
puts $v "  input clk_core, rst_core_n, clk_cfg, rst_cfg_n, in_valid, out_ready, s_axi_awvalid, test_mode, scan_en;"
puts $v "  input scan_clk0, scan_clk1, scan_clk2, scan_clk3, mbist_start;"
puts $v "  input \[7:0\] scan_in;"
puts $v "  output in_ready, out_valid, s_axi_awready, mbist_done;"
puts $v "  output \[7:0\] scan_out;"
puts $v "  wire tie_low;"
puts $v "  sg13g2_tielo tie (.L_LO(tie_low));"

foreach g {0 1 2 3} {
  puts $v "  wire clk_core_group$g;"
  puts $v "  sg13g2_mux2_2 clock_mux_core_group$g (.A0(clk_core), .A1(scan_clk$g), .S(test_mode), .X(clk_core_group$g));"
}
puts $v "  wire clk_cfg_group3;"
puts $v "  sg13g2_mux2_2 clock_mux_cfg_group3 (.A0(clk_cfg), .A1(scan_clk3), .S(test_mode), .X(clk_cfg_group3));"
puts $v "  wire gated_clock;"
puts $v "  sg13g2_slgcp_1 clock_gate (.CLK(clk_core_group0), .GATE(in_valid), .SCE(scan_en), .GCLK(gated_clock));"

set macro_clock(cap_buf0) clk_core_group1
set macro_clock(cap_buf1) clk_core_group1
set macro_clock(cap_buf2) clk_core_group3
set macro_clock(cap_buf3) clk_core_group1
set macro_clock(fft_bank0) clk_core_group1
set macro_clock(fft_bank1) clk_core_group3
set macro_clock(acc_re) clk_core_group0
set macro_clock(acc_im) clk_core_group2
set macro_clock(acc_up) clk_core_group0
set macro_clock(acc_lo) clk_core_group2
if {$case eq "group_clocks"} {
  set macro_clock(acc_lo) clk_core
}
foreach name {cap_buf0 cap_buf1 cap_buf2 cap_buf3 fft_bank0 fft_bank1} {
  puts $v "  RM_IHPSG13_2P_256x32_c2_bm_bist [escaped $name.u_macro] (.A_CLK($macro_clock($name)), .B_CLK($macro_clock($name)),"
  puts $v "    .A_BIST_CLK($macro_clock($name)), .B_BIST_CLK($macro_clock($name)));"
}
foreach name {acc_re acc_im acc_up acc_lo} {
  puts $v "  RM_IHPSG13_2P_512x32_c2_bm_bist [escaped $name.u_macro] (.A_CLK($macro_clock($name)), .B_CLK($macro_clock($name)),"
  puts $v "    .A_BIST_CLK($macro_clock($name)), .B_BIST_CLK($macro_clock($name)));"
}

set placements {}
for {set n 0} {$n < 8} {incr n} {
  set g [expr {$n / 2}]
  set previous "scan_in\[$n\]"
  set i 0
  foreach flop [lindex $chains $n] {
    set clock clk_core_group$g
    if {$flop eq "gated_flop"} {
      set clock gated_clock
    }
    if {$n == 7} {
      set clock clk_cfg_group3
    }
    if {$case eq "chain_groups" && $n == 0 && $i == 2} {
      set clock clk_core_group1
    }
    set enable scan_en
    if {$case eq "scan_enable" && $n == 4 && $i == 0} {
      set enable tie_low
    }
    set q "q_$n\_$i"
    puts $v "  wire $q;"
    puts $v "  sg13g2_sdfrbpq_1 [escaped $flop] (.CLK($clock), .D(in_valid), .RESET_B(rst_core_n), .SCE($enable), .SCD($previous), .Q($q));"
    lappend placements $flop $g [expr {$n % 2}] $i
    set previous $q
    incr i
  }
  if {!($case eq "scan_chains" && $n == 5)} {
    puts $v "  sg13g2_buf_2 scan_out_buffer$n (.A($previous), .X(scan_out\[$n\]));"
  }
}
puts $v "  sg13g2_buf_2 ready_buffer (.A(q_1_2), .X(in_ready));"
puts $v "  sg13g2_buf_2 valid_buffer (.A(q_2_2), .X(out_valid));"
puts $v "  sg13g2_buf_2 awready_buffer (.A(q_7_2), .X(s_axi_awready));"
puts $v "  sg13g2_buf_2 done_buffer (.A(q_4_2), .X(mbist_done));"

# Unplaced cells still count into the utilization.
if {$case eq "utilization"} {
  for {set i 0} {$i < 20000} {incr i} {
    puts $v "  sg13g2_dfrbpq_2 padding$i ();"
  }
}
puts $v "endmodule"
close $v

# FLOORPLAN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $case_dir/$case.v
link_design eelpout_iqc

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_west $core_inset_south [expr {$die_width - $core_inset_east}] [expr {$die_height - $core_inset_north}]]

make_tracks

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc place {name x y orient status} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus $status
}

# MACROS
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set band [expr {($core_y1 - $core_y0 - 2 * 136.97 - 2 * 219.77 - $back_to_back_gap) / 2.0}]
set row_y(N) [expr {$core_y1 - 136.97}]
set row_y(M1) [expr {$core_y0 + 219.77 + $band + 219.77 + $back_to_back_gap}]
set row_y(M2) [expr {$core_y0 + 219.77 + $band}]
set row_y(S) $core_y0
foreach {row names orient} $macro_rows {
  set count [llength $names]
  set i 0
  foreach name $names {
    set inst [$block findInst $name.u_macro]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$i == 0} {
      set x $core_x0
    } elseif {$i == $count - 1} {
      set x [expr {$core_x1 - $width}]
    } else {
      set x [expr {($core_x0 + $core_x1 - $width) / 2.0}]
    }
    set facing $orient
    if {$case eq "macro_orient" && $name eq "cap_buf3"} {
      set facing R0
    }
    if {$case eq "macro_rows" && $name eq "acc_im"} {
      set x [expr {$x - 50.0}]
    }
    place $name.u_macro $x $row_y($row) $facing FIRM
    incr i
  }
}

# CELLS
set centre_x [expr {$die_width / 2.0}]
set band_2 [expr {$core_y0 + 219.77 + $band / 2.0}]
set band_1 [expr {$row_y(N) - $band / 2.0}]
foreach {flop g chain i} $placements {
  set x [expr {($g < 2 ? 400.0 : 1900.0) + 60.0 * $chain}]
  set y [expr {($g % 2 == 0 ? $band_2 : $band_1) + 10.0 * $i}]
  place $flop $x $y R0 PLACED
}
set i 0
foreach name {clock_mux_core_group0 clock_mux_core_group1 clock_mux_core_group2 clock_mux_core_group3 clock_mux_cfg_group3} {
  place $name [expr {$centre_x - 20.0 + 8.0 * $i}] $band_2 R0 PLACED
  incr i
}
place clock_gate 380.0 $band_2 R0 PLACED
place tie 500.0 $band_2 R0 PLACED
foreach {name x y} {ready_buffer 60.0 1200.0 valid_buffer 2380.0 1200.0 awready_buffer 793.0 1500.0 done_buffer 1300.0 100.0} {
  place $name $x $y R0 PLACED
}
for {set n 0} {$n < 8} {incr n} {
  if {[$block findInst scan_out_buffer$n] ne "NULL"} {
    place scan_out_buffer$n [expr {$centre_x + 100.0 + 10.0 * $n}] 100.0 R0 PLACED
  }
}
if {$case eq "halos"} {
  set macro [[$block findInst acc_re.u_macro] getBBox]
  place chain0_flop0 400.0 [expr {[$macro yMax] / double($dbu) + 5.0}] R0 PLACED
}

# PINS
proc pin {name layer x y} {
  set size [expr {$layer eq "TopMetal1" ? {2.0 2.0} : {0.8 2.0}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
set top $die_height
pin in_valid Metal3 0 1200.0
pin in_ready Metal3 0 1210.0
pin out_valid Metal3 $die_width 1200.0
pin out_ready Metal3 $die_width 1210.0
pin s_axi_awvalid Metal2 800.0 $top
pin s_axi_awready Metal2 810.0 $top
pin clk_cfg Metal4 [expr {$centre_x + 300.0}] $top
pin rst_cfg_n Metal4 [expr {$centre_x + 310.0}] $top
set i 0
foreach name {clk_core rst_core_n scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  pin $name Metal4 [expr {$centre_x - 25.0 + 10.0 * $i}] 0
  incr i
}
set enable_layer [expr {$case eq "pin_layers" ? "TopMetal1" : "Metal2"}]
pin test_mode Metal2 [expr {$centre_x + 60.0}] 0
pin scan_en $enable_layer [expr {$centre_x + 70.0}] 0
pin mbist_start Metal2 [expr {$centre_x + 80.0}] 0
pin mbist_done Metal2 [expr {$centre_x + 90.0}] 0
for {set n 0} {$n < 8} {incr n} {
  pin "scan_in\[$n\]" Metal2 [expr {$centre_x - 200.0 + 10.0 * $n}] 0
  pin "scan_out\[$n\]" Metal2 [expr {$centre_x + 120.0 + 10.0 * $n}] 0
}
if {$case eq "pin_sides"} {
  pin in_valid Metal3 $die_width 1220.0
}

write_def $case_dir/$case.def
