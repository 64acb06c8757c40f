set layout build/layout/6_placed.def
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set layout $::env(FLOORPLAN_DEF)
}
set settings flow/settings.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  set settings $::env(FLOORPLAN_SETTINGS)
}

set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts [format "PASS %-16s %s" $name $detail]
  } else {
    puts [format "FAIL %-16s %s" $name $detail]
    incr ::failures
  }
}

proc stop {detail} {
  result setup 0 $detail
  puts "check_floorplan: cannot run"
  exit 1
}

# TARGETS
# The outline may be recomputed at RTL freeze, so the die is held to its
# aspect ratio and to the settings rather than to the trial size.
set target_aspect 1.5
set target_utilization 0.53
set target_inset {north 40.0 south 40.0 east 10.0 west 10.0}
set target_halo 20.0
set target_gap 10.0
set target_top_layer Metal5
set target_chains 8
set target_balance 5.0
set centre_share 0.1           ;# the south clock pins lie in the middle tenth of the edge

# Each level has its own outline. The block's levels keep 53% and the die
# of their settings; the compact derivative is held to its slot, its own
# utilization, its band 1 height and clock pins in the opening of row S;
# the speed grade and the power-recovery level to the block's slot and a
# ceiling of their own; the derivative with 512-word capture buffers to its
# own die at 53%.
set level block
if {[info exists ::env(FLOORPLAN_LEVEL)] && $::env(FLOORPLAN_LEVEL) ne ""} {
  set level $::env(FLOORPLAN_LEVEL)
}
switch -- $level {
  block {
    set target_die {}
    set target_band_1 {}
    set clock_opening {}
  }
  compact {
    set target_die {2250.0 1500.0}
    set target_utilization 0.67
    set target_band_1 370.0
    set clock_opening {fft_bank1 acc_lo}
  }
  speed {
    # The speed grade drops into the block's slot. Its ceiling comes from
    # its first synthesis, as the implementation plan's release 1.3 asks:
    # 722,478 um2 of standard cells (release 1.1: 715,231) grown by the
    # block's 1.20 from synthesis to placement gives 52.1% of the core with
    # the macros; the ceiling adds 2.9 points for the larger repair and
    # hold buffering that the 7.407 ns period asks for after placement.
    set target_die {2500.0 1667.0}
    set target_utilization 0.55
    set target_band_1 {}
    set clock_opening {}
  }
  lp {
    # The power-recovery level drops into the block's slot. Its first
    # synthesis had 708,558 um2 of standard cells (release 1.1: 715,231),
    # which the block's growth of 1.20 to placement puts at 51.7% of the
    # core with the macros. The ceiling is the block's 53%, so the drop-in
    # never takes more room than release 1.1.
    set target_die {2500.0 1667.0}
    set target_utilization 0.53
    set target_band_1 {}
    set clock_opening {}
  }
  cap512 {
    # The derivative with 512-word capture buffers has a die of its own,
    # 1.5 to 1 at 53% with its own routed cells, as the implementation
    # plan's release 1.6 floorplan derives it.
    set target_die {2437.5 1625.0}
    set target_utilization 0.53
    set target_band_1 {}
    set clock_opening {}
  }
  default {
    stop "unknown level $level"
  }
}
puts "check_floorplan: level $level"

set pin_sides {
  {in_valid in_ready in_data* in_chain*} west
  {out_valid out_ready out_data* out_chain*} east
  {s_axi_* clk_cfg rst_cfg_n} north
  {clk_core rst_core_n scan_clk* test_mode scan_en scan_in* scan_out* mbist_*} south
}
set centre_pins {clk_core rst_core_n scan_clk0 scan_clk1 scan_clk2 scan_clk3}

# INPUTS
if {![file exists $settings]} {
  stop "no settings file $settings"
}
if {![file exists $layout]} {
  stop "no layout $layout"
}
source $settings
foreach name {die_width die_height core_inset_north core_inset_south core_inset_east core_inset_west
              macro_halo back_to_back_gap macro_rows signal_layers tech_lef cell_lef macro_lefs} {
  if {![info exists $name]} {
    stop "the settings give no $name"
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $layout"
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# SETTINGS AGAINST TARGETS
set faults {}
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $target_aspect) > 0.01} {
  lappend faults [format "aspect %.3f, not %.1f" $aspect $target_aspect]
}
foreach side {north south east west} {
  set value [set core_inset_$side]
  if {$value < [dict get $target_inset $side]} {
    lappend faults "$side inset $value um, under [dict get $target_inset $side]"
  }
}
if {$macro_halo < $target_halo} {
  lappend faults "halo $macro_halo um, under $target_halo"
}
if {abs($back_to_back_gap - $target_gap) > 0.01} {
  lappend faults "gap between rows M1 and M2 $back_to_back_gap um, not $target_gap"
}
if {$target_die ne ""} {
  lassign $target_die slot_w slot_h
  if {abs($die_width - $slot_w) > 0.01 || abs($die_height - $slot_h) > 0.01} {
    lappend faults "die $die_width x $die_height um, the slot is $slot_w x $slot_h"
  }
}
result settings [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] : \
  [format "aspect %.3f, insets %s/%s/%s/%s um, halo %s um" $aspect $core_inset_north $core_inset_south $core_inset_east $core_inset_west $macro_halo]}]

# DIE AND CORE
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
result die [expr {abs($die_w - $die_width) < 0.01 && abs($die_h - $die_height) < 0.01}] \
  [format "%.2f x %.2f um, settings %.2f x %.2f" $die_w $die_h $die_width $die_height]

set rows [$block getRows]
if {[llength $rows] == 0} {
  stop "no placement rows in $layout"
}
set site [[lindex $rows 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set core [$block getCoreArea]
set inset(north) [um [expr {[$die yMax] - [$core yMax]}]]
set inset(south) [um [expr {[$core yMin] - [$die yMin]}]]
set inset(east) [um [expr {[$die xMax] - [$core xMax]}]]
set inset(west) [um [expr {[$core xMin] - [$die xMin]}]]
set faults {}
foreach side {north south east west} {
  set wanted [set core_inset_$side]
  set slack [expr {$side in {north south} ? $row_height : $site_width}]
  if {$inset($side) < $wanted - 0.001 || $inset($side) > $wanted + $slack} {
    lappend faults [format "%s %.2f um, wanted %.2f" $side $inset($side) $wanted]
  }
}
result core_insets [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] : \
  [format "north %.2f, south %.2f, east %.2f, west %.2f um" $inset(north) $inset(south) $inset(east) $inset(west)]}]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= $target_utilization}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), limit %.0f%%" \
     [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $target_utilization}]]

# HALOS
# A halo is a keep-out, so no standard cell may reach into the ring around a
# macro, however the flow drew it.
set intruders {}
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders "[$inst getName] near [$macro getName]"
    }
  }
}
result halos [expr {[llength $intruders] == 0}] [expr {[llength $intruders] ? \
  "[llength $intruders] cells inside a ${macro_halo} um halo, first [lindex $intruders 0]" : \
  "no cell within $macro_halo um of [llength $macros] macros"}]

# MACRO ROWS
proc find_macro {name} {
  foreach macro $::macros {
    if {[regexp "^[string map {. \\.} $name]\[./\]" [$macro getName]]} {
      return $macro
    }
  }
  return NULL
}

set orient_faults {}
set row_faults {}
set row_box {}
set placed_macros 0
foreach {row names orient} $macro_rows {
  set previous NULL
  set row_y {}
  foreach name $names {
    set macro [find_macro $name]
    if {$macro eq "NULL"} {
      lappend row_faults "no macro $name"
      continue
    }
    incr placed_macros
    if {[$macro getOrient] ne $orient} {
      lappend orient_faults "$name [$macro getOrient], not $orient"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend row_faults "$name is [$macro getPlacementStatus], not fixed"
    }
    set box [$macro getBBox]
    lappend row_y [$box yMin]
    if {$previous ne "NULL" && [$box xMin] < [[$previous getBBox] xMax]} {
      lappend row_faults "$name is not east of [$previous getName]"
    }
    set previous $macro
  }
  if {[llength [lsort -unique $row_y]] > 1} {
    lappend row_faults "row $row is not level"
  }
  if {[llength $row_y] == [llength $names]} {
    set first [[find_macro [lindex $names 0]] getBBox]
    set last [[find_macro [lindex $names end]] getBBox]
    if {abs([$first xMin] - [$core xMin]) > $dbu || abs([$last xMax] - [$core xMax]) > $dbu} {
      lappend row_faults "row $row is not flush with the core's east and west edges"
    }
    dict set row_box $row [list [$first yMin] [$first yMax]]
  }
}
if {[llength $macros] != $placed_macros} {
  lappend row_faults "[llength $macros] macros in the layout, $placed_macros in the rows"
}
if {[dict exists $row_box N] && [dict exists $row_box M1] && [dict exists $row_box M2] && [dict exists $row_box S]} {
  lassign [dict get $row_box N] north_bottom north_top
  lassign [dict get $row_box M1] upper_bottom upper_top
  lassign [dict get $row_box M2] lower_bottom lower_top
  lassign [dict get $row_box S] south_bottom south_top
  if {abs($north_top - [$core yMax]) > $dbu} {
    lappend row_faults "row N is not on the core's north edge"
  }
  if {abs($south_bottom - [$core yMin]) > $dbu} {
    lappend row_faults "row S is not on the core's south edge"
  }
  set gap [um [expr {$upper_bottom - $lower_top}]]
  if {abs($gap - $back_to_back_gap) > 0.5} {
    lappend row_faults [format "rows M1 and M2 stand %.2f um apart, not %.1f" $gap $back_to_back_gap]
  }
  set band_1 [um [expr {$north_bottom - $upper_top}]]
  set band_2 [um [expr {$lower_bottom - $south_top}]]
  if {$target_band_1 eq ""} {
    if {abs($band_1 - $band_2) > $row_height} {
      lappend row_faults [format "bands of %.1f and %.1f um differ by more than a row" $band_1 $band_2]
    }
  } elseif {abs($band_1 - $target_band_1) > $row_height} {
    lappend row_faults [format "band 1 is %.1f um, not %.1f" $band_1 $target_band_1]
  }
  set row_detail [format "4 rows, bands %.1f and %.1f um, M1 to M2 %.2f um" $band_1 $band_2 $gap]
} else {
  set row_detail "rows incomplete"
  lappend row_faults "not all four rows are present"
}
result macro_orient [expr {[llength $orient_faults] == 0}] [expr {[llength $orient_faults] ? \
  [join $orient_faults "; "] : "$placed_macros macros as the rows give them"}]
result macro_rows [expr {[llength $row_faults] == 0}] [expr {[llength $row_faults] ? [join $row_faults "; "] : $row_detail}]

# PIN SIDES
set grid [$tech getManufacturingGrid]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set side_faults {}
set layer_faults {}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {$clock_opening ne ""} {
  set opening_west [find_macro [lindex $clock_opening 0]]
  set opening_east [find_macro [lindex $clock_opening 1]]
  if {$opening_west eq "NULL" || $opening_east eq "NULL"} {
    stop "no macros $clock_opening around the south opening"
  }
  set opening_x1 [[$opening_west getBBox] xMax]
  set opening_x2 [[$opening_east getBBox] xMin]
}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted {}
  foreach {patterns side} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    lappend side_faults "$name is no port of the plan"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend side_faults "$name has no pin"
    continue
  }
  incr pins
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level < 2 || $level > $top_level} {
        lappend layer_faults "$name on [$layer getName]"
      }
      foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid != 0} {
          lappend layer_faults "$name off the manufacturing grid"
          break
        }
      }
      set found {}
      if {[$box yMax] >= [$die yMax]} { lappend found north }
      if {[$box yMin] <= [$die yMin]} { lappend found south }
      if {[$box xMax] >= [$die xMax]} { lappend found east }
      if {[$box xMin] <= [$die xMin]} { lappend found west }
      if {$found ne $wanted} {
        lappend side_faults "$name on [expr {$found eq "" ? "no edge" : $found}], not $wanted"
      }
      if {$name in $centre_pins && $clock_opening ne ""} {
        if {[$box xMin] < $opening_x1 || [$box xMax] > $opening_x2} {
          lappend side_faults [format "%s at x = %.1f um, outside the opening between %s" $name [um [$box xMin]] $clock_opening]
        }
      } elseif {$name in $centre_pins} {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {abs($x - $centre_x) > $centre_share / 2.0 * [$die dx]} {
          lappend side_faults [format "%s at x = %.1f um, outside the middle of the south edge" $name [um $x]]
        }
      }
    }
  }
}
result pin_sides [expr {[llength $side_faults] == 0}] [expr {[llength $side_faults] ? \
  "[llength $side_faults] faults, first [lindex $side_faults 0]" : "$pins pins on their edges"}]
result pin_layers [expr {[llength $layer_faults] == 0}] [expr {[llength $layer_faults] ? \
  "[llength $layer_faults] faults, first [lindex $layer_faults 0]" : "$pins pins on Metal2 to $target_top_layer, on the grid"}]

# ROUTING LAYERS
set layer_faults {}
foreach name {signal_layers clock_layers} {
  if {[info exists $name]} {
    set top [lindex [split [set $name] -] end]
    set layer [$tech findLayer $top]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
      lappend layer_faults "$name reach $top"
    }
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      lappend layer_faults "[$net getName] on [$layer getName]"
      break
    }
  }
}
result routing_layers [expr {[llength $layer_faults] == 0}] [expr {[llength $layer_faults] ? \
  "[llength $layer_faults] faults, first [lindex $layer_faults 0]" : \
  "settings $signal_layers; $wired routed signal nets, none above $target_top_layer"}]

# SCAN TRACING
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {master} {
  return [regexp {^sg13g2_(buf_|dlygate)} [$master getName]]
}

# Up from a net through repeaters to the port that drives it. Repair builds
# buffer chains hundreds of cells long on scan_en, so no depth is assumed.
proc source_port {net} {
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $source]} {
      return [$source getName]
    }
    set inst [$source getInst]
    if {![is_repeater [$inst getMaster]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Up a clock pin through tree buffers and clock gates to the group mux,
# which must select scan_clkg with test_mode over a functional clock.
proc clock_group {iterm} {
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    set source [driver $net]
    if {$source eq "NULL" || [string match *dbBTerm $source]} {
      return -1
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_mux2_* [$master getName]]} {
      set functional [source_port [[$inst findITerm A0] getNet]]
      set scan [source_port [[$inst findITerm A1] getNet]]
      set select [source_port [[$inst findITerm S] getNet]]
      if {$functional in {clk_core clk_cfg} && [regexp {^scan_clk(\d)$} $scan -> g] && $select eq "test_mode"} {
        return $g
      }
      return -1
    }
    if {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# Down from a net through repeaters to the scan inputs and ports it feeds.
proc scan_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $iterm
      } elseif {[is_repeater [$inst getMaster]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $loads
}

set scan_flops {}
set gates {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    lappend scan_flops $inst
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
if {[llength $scan_flops] == 0} {
  stop "no scan flops in $layout"
}

# SCAN CHAINS
array set chain_of {}
set lengths {}
set chain_faults {}
set group_faults {}
set end_faults {}
for {set n 0} {$n < $target_chains} {incr n} {
  set port [$block findBTerm "scan_in\[$n\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$n\] is not connected"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set last NULL
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $n splits or stops after $length flops ([llength $loads] loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm $load]} {
      if {[$load getName] ne "scan_out\[$n\]"} {
        lappend chain_faults "chain $n ends on [$load getName]"
      }
      break
    }
    set flop [$load getInst]
    if {[info exists chain_of([$flop getName])]} {
      lappend chain_faults "chain $n meets [$flop getName] a second time"
      break
    }
    set chain_of([$flop getName]) $n
    incr length
    set last $flop
    if {[clock_group [$flop findITerm CLK]] != $n / 2} {
      lappend group_faults "[$flop getName] on chain $n is not clocked by group [expr {$n / 2}]"
    }
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $n stops at [$flop getName], whose Q is open"
      break
    }
  }
  if {$last ne "NULL" && [regexp {u_rst_(core|cfg)\.meta_n} [$last getName]]} {
    lappend end_faults "chain $n ends on [$last getName]"
  }
  lappend lengths $length
}
set off_chain [expr {[llength $scan_flops] - [array size chain_of]}]
if {$off_chain > 0} {
  lappend chain_faults "$off_chain of [llength $scan_flops] scan flops on no chain"
}
result scan_chains [expr {[llength $chain_faults] == 0}] [expr {[llength $chain_faults] ? \
  "[llength $chain_faults] faults, first [lindex $chain_faults 0]" : \
  "$target_chains chains hold all [llength $scan_flops] scan flops, lengths [join $lengths {, }]"}]

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balance [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
result chain_balance [expr {$shortest > 0 && $balance <= $target_balance}] \
  [format "longest %d, shortest %d, %.2f%%, limit %.0f%%" $longest $shortest $balance $target_balance]
result chain_groups [expr {[llength $group_faults] == 0}] [expr {[llength $group_faults] ? \
  "[llength $group_faults] faults, first [lindex $group_faults 0]" : "every chain n is clocked by group n/2 alone"}]
result chain_ends [expr {[llength $end_faults] == 0}] [expr {[llength $end_faults] ? \
  [join $end_faults "; "] : "no chain ends on a synchronizer's first stage"}]

# GROUP CLOCKS
# Every clock sink must hang below a group mux, so that each mode clocks it.
set clock_faults {}
set sinks 0
foreach inst [concat $scan_flops $gates] {
  incr sinks
  if {[clock_group [$inst findITerm CLK]] < 0} {
    lappend clock_faults "[$inst getName]/CLK"
  }
}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[regexp {CLK$} [[$iterm getMTerm] getName]]} {
      incr sinks
      if {[clock_group $iterm] < 0} {
        lappend clock_faults "[$macro getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result group_clocks [expr {[llength $clock_faults] == 0}] [expr {[llength $clock_faults] ? \
  "[llength $clock_faults] sinks below no group mux, first [lindex $clock_faults 0]" : "$sinks clock sinks below group muxes"}]

# SCAN ENABLE
set enable_faults {}
foreach inst [concat $scan_flops $gates] {
  set reached [expr {[source_port [[$inst findITerm SCE] getNet]] eq "scan_en"}]
  if {!$reached} {
    lappend enable_faults "[$inst getName]/SCE"
  }
}
result scan_enable [expr {[llength $enable_faults] == 0}] [expr {[llength $enable_faults] ? \
  "[llength $enable_faults] test enables not on scan_en, first [lindex $enable_faults 0]" : \
  "[llength $scan_flops] scan flops and [llength $gates] clock gates take scan_en"}]

# VERDICT
if {$failures > 0} {
  puts "check_floorplan: failed $failures checks on $layout"
  exit 1
}
puts "check_floorplan: every check passed on $layout"
exit 0
