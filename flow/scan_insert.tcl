set start_time [clock milliseconds]

set layout_dir build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}

read_db $layout_dir/4_gpl.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set failures 0
proc fail {message} {
  puts "ERROR: $message"
  incr ::failures
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "ERROR: no net on port $name"
    exit 1
  }
  return [$bterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu $::dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_driver {net} {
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

# CLOCK SINKS
# A flop behind clock gates is anchored on the outermost gate, whose CLK pin
# is the one that moves below a mux.
set functional_clocks {clk_core clk_cfg}
set scan_flops {}
set gates {}
set macro_pins {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    lappend scan_flops $inst
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend macro_pins $iterm
      }
    }
  } elseif {[regexp {^sg13g2_(df|dl)} $master]} {
    fail "[$inst getName] is a $master: the flops must be swapped before the stitch"
  }
}

proc trace_clock {iterm} {
  set anchor NULL
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return [list NULL $anchor]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list NULL $anchor]
    }
    if {[string match *dbBTerm $driver]} {
      return [list [$driver getName] $anchor]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      return [list NULL $anchor]
    }
    set anchor $inst
    set net [[$inst findITerm CLK] getNet]
  }
  return [list NULL $anchor]
}

array set clock_of {}
array set anchor_of {}
foreach inst [concat $scan_flops $gates] {
  lassign [trace_clock [$inst findITerm CLK]] port anchor
  if {[lsearch -exact $functional_clocks $port] < 0} {
    fail "[$inst getName] is clocked from $port, not from clk_core or clk_cfg"
    continue
  }
  set clock_of([$inst getName]) $port
  set anchor_of([$inst getName]) [expr {$anchor eq "NULL" ? $inst : $anchor}]
}

foreach iterm $macro_pins {
  set driver [net_driver [$iterm getNet]]
  if {![string match *dbBTerm $driver] || [$driver getName] ne "clk_core"} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on clk_core"
  }
}

foreach port $functional_clocks {
  foreach iterm [[port_net $port] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$pin eq "CLK" && ([string match sg13g2_sdfrbp* [$master getName]] || [$master getName] eq "sg13g2_slgcp_1")} {
      continue
    }
    if {[$master isBlock] && [regexp {CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    fail "$port drives [[$iterm getInst] getName]/$pin, which is no flop, clock gate or SRAM clock pin"
  }
}

if {$failures > 0} {
  puts "ERROR: scan_insert stopped on $failures faults in the clock network"
  exit 1
}

# CLUSTERS
array set unit_members {}
foreach flop $scan_flops {
  set name [$flop getName]
  if {$clock_of($name) eq "clk_cfg"} {
    set key cfg
  } else {
    set key [$anchor_of($name) getName]
  }
  lappend unit_members($key) $flop
}

set units {}
foreach key [array names unit_members] {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $unit_members($key) {
    lassign [centre $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $unit_members($key)]
  lappend units [list $key $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Each cut puts the clusters on the side of their centroid and then fills the
# lower side with single flops in coordinate order until it holds exactly
# half of the flops, so the cut sits near the median.
proc split_units {units axis} {
  set index [expr {$axis eq "x" ? 2 : 3}]
  set total 0
  set singles {}
  set clusters {}
  foreach unit $units {
    incr total [lindex $unit 1]
    if {[lindex $unit 1] == 1 && [lindex $unit 0] ne "cfg"} {
      lappend singles $unit
    } else {
      lappend clusters $unit
    }
  }
  set singles [lsort -real -index $index $singles]
  set half [expr {$total / 2}]

  set coordinates {}
  foreach unit $units {
    for {set i 0} {$i < [lindex $unit 1]} {incr i} {
      lappend coordinates [lindex $unit $index]
    }
  }
  set median [lindex [lsort -real $coordinates] $half]

  set low {}
  set high {}
  set low_count 0
  foreach unit $clusters {
    if {[lindex $unit $index] < $median} {
      lappend low $unit
      incr low_count [lindex $unit 1]
    } else {
      lappend high $unit
    }
  }
  set need [expr {max(0, min([llength $singles], $half - $low_count))}]
  set low [concat $low [lrange $singles 0 [expr {$need - 1}]]]
  set high [concat $high [lrange $singles $need end]]
  if {$need == 0} {
    set cut $median
  } elseif {$need == [llength $singles]} {
    set cut [lindex $singles end $index]
  } else {
    set cut [expr {([lindex $singles [expr {$need - 1}] $index] + [lindex $singles $need $index]) / 2.0}]
  }
  return [list $low $high $cut $median]
}

# GROUPS
# Group 0 is south-west, 1 north-west, 2 south-east and 3 north-east.
lassign [split_units $units x] west east cut_x median_x
lassign [split_units $west y] group_units(0) group_units(1) cut_y(west) median_y(west)
lassign [split_units $east y] group_units(2) group_units(3) cut_y(east) median_y(east)

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set region(0) [list $core_x0 $core_y0 $cut_x $cut_y(west)]
set region(1) [list $core_x0 $cut_y(west) $cut_x $core_y1]
set region(2) [list $cut_x $core_y0 $core_x1 $cut_y(east)]
set region(3) [list $cut_x $cut_y(east) $core_x1 $core_y1]

proc region_of_point {x y} {
  if {$x < $::cut_x} {
    return [expr {$y < $::cut_y(west) ? 0 : 1}]
  }
  return [expr {$y < $::cut_y(east) ? 2 : 3}]
}

array set group_of {}
foreach g {0 1 2 3} {
  set group_flops($g) {}
  foreach unit $group_units($g) {
    foreach flop $unit_members([lindex $unit 0]) {
      lappend group_flops($g) $flop
      set group_of([$flop getName]) $g
    }
  }
}

foreach gate $gates {
  set name [$gate getName]
  set anchor [$anchor_of($name) getName]
  if {[info exists unit_members($anchor)]} {
    set group_of($name) $group_of([[lindex $unit_members($anchor) 0] getName])
  } elseif {$clock_of($name) eq "clk_cfg" && [info exists unit_members(cfg)]} {
    set group_of($name) $group_of([[lindex $unit_members(cfg) 0] getName])
  } else {
    set group_of($name) [region_of_point {*}[centre $gate]]
  }
}

# GROUP CLOCK MUXES
# A corner that falls on a macro or its halo moves to the nearest edge of
# the keep-out, and the detailed placer legalizes the mux from there.
source flow/settings.tcl
set margin [expr {$macro_halo + 2.0}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
                           [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
  }
}

proc clear_of_macros {x y} {
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $::keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        set best [lindex [lsort -real -index 0 $moves] 0]
        set x [lindex $best 1]
        set y [lindex $best 2]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

set test_mode [port_net test_mode]
set mux_master [$db findMaster sg13g2_mux2_2]
set mux_report {}
array set group_clock_net {}

foreach g {0 1 2 3} {
  lassign $region($g) x0 y0 x1 y1
  set corners [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y0] [list $x1 $y1]]
  set nearest {}
  foreach corner $corners {
    lassign $corner x y
    lappend nearest [list [expr {hypot($x - $die_x, $y - $die_y)}] $x $y]
  }
  lassign [lindex [lsort -real -index 0 $nearest] 0] distance corner_x corner_y

  set offset 0.0
  foreach port $functional_clocks {
    set present 0
    foreach inst [concat $group_flops($g) $gates] {
      if {$group_of([$inst getName]) == $g && $clock_of([$inst getName]) eq $port} {
        set present 1
        break
      }
    }
    if {!$present && !($port eq "clk_core" && [llength $macro_pins] > 0)} {
      continue
    }

    set suffix [string range $port 4 end]
    set mux [odb::dbInst_create $block $mux_master clock_mux_${suffix}_group$g]
    set net [odb::dbNet_create $block clk_${suffix}_group$g]
    $net setSigType CLOCK
    [$mux findITerm A0] connect [port_net $port]
    [$mux findITerm A1] connect [port_net scan_clk$g]
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $net

    # The four regions meet near the die centre, so each mux is set a few
    # microns into its own region, and a second mux of the group one row
    # further in, to keep them off each other's sites.
    set step_x [expr {$corner_x > ($x0 + $x1) / 2.0 ? -1 : 1}]
    set step_y [expr {$corner_y > ($y0 + $y1) / 2.0 ? -1 : 1}]
    lassign [clear_of_macros [expr {$corner_x + 6.0 * $step_x}] [expr {$corner_y + (2.0 + $offset) * $step_y}]] x y
    $mux setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $mux setPlacementStatus PLACED
    $mux setDoNotTouch 1
    set offset [expr {$offset + 3.78}]
    set group_clock_net($port,$g) $net
    lappend mux_report [format "%-26s group %d  at (%.1f, %.1f) um, corner (%.1f, %.1f)" \
                          [$mux getName] $g $x $y $corner_x $corner_y]
  }
}

# MOVE SINKS BELOW THE MUXES
set moved 0
foreach inst [concat $scan_flops $gates] {
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  set driver [net_driver [$clock_pin getNet]]
  if {![string match *dbBTerm $driver]} {
    continue
  }
  set key $clock_of($name),$group_of($name)
  if {![info exists group_clock_net($key)]} {
    fail "$name has no mux for $key"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $group_clock_net($key)
  incr moved
}

array set macro_group {}
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  lassign [centre $macro] x y
  set g [region_of_point $x $y]
  $iterm disconnect
  $iterm connect $group_clock_net(clk_core,$g)
  incr moved
  set macro_group([$macro getName]) $g
}

# SRAM GROUPS
set macro_report {}
foreach name [lsort [array names macro_group]] {
  set votes {0 0 0 0}
  foreach iterm [[$block findInst $name] getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[info exists group_of([$flop getName])] && [[$load getMTerm] getName] eq "D"} {
        set g $group_of([$flop getName])
        lset votes $g [expr {[lindex $votes $g] + 1}]
      }
    }
  }
  lappend macro_report [format "%-20s clock pins in group %d, read registers in groups 0 to 3: %s" \
                          $name $macro_group($name) [join $votes " "]]
}

# CHAIN ORDER
# Each group is cut into an even number of columns per chain, of equal flop
# count, and walked up one column and down the next. Every chain then starts
# and ends on the side of its group nearest the scan ports.
set column_width 40.0           ;# target width of one column of the walk
array set chain {}
foreach g {0 1 2 3} {
  set placed {}
  foreach flop $group_flops($g) {
    lappend placed [concat [list $flop] [centre $flop]]
  }
  set placed [lsort -real -index 1 $placed]
  set count [llength $placed]
  if {$count < 8} {
    fail "group $g holds only $count scan flops"
    continue
  }
  set width [expr {[lindex $placed end 1] - [lindex $placed 0 1]}]
  set columns [expr {4 * max(1, round($width / (4 * $column_width)))}]

  set order {}
  for {set c 0} {$c < $columns} {incr c} {
    set first [expr {$c * $count / $columns}]
    set last [expr {($c + 1) * $count / $columns - 1}]
    set column [lsort -real -index 2 [lrange $placed $first $last]]
    if {$c % 2 == 1} {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 0]
    }
  }

  set half [expr {$count / 2}]
  set chain([expr {2 * $g}]) [lrange $order 0 [expr {$half - 1}]]
  set chain([expr {2 * $g + 1}]) [lrange $order $half end]
}

if {$failures > 0} {
  puts "ERROR: scan_insert stopped on $failures faults"
  exit 1
}

# SYNCHRONIZER ENDS
# A chain that ended on the first stage of a reset synchronizer would carry
# a metastable value to scan_out, so such a flop is moved off the end.
foreach n [lsort -integer [array names chain]] {
  set flops $chain($n)
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    if {![regexp {u_rst_(core|cfg)\.meta_n} [[lindex $flops $last] getName]]} {
      break
    }
  }
  if {$last < 0} {
    fail "chain $n holds only synchronizer first stages"
  } elseif {$last < [llength $flops] - 1} {
    set keeper [lindex $flops $last]
    set flops [concat [lreplace $flops $last $last] [list $keeper]]
    set chain($n) $flops
  }
}

# SCAN OUTPUT DRIVERS
# The RTL ties scan_out low, through buffers that synthesis adds. Those
# cells go, and a buffer from the last flop of each chain takes their place.
set buffer_master [$db findMaster sg13g2_buf_2]
foreach n [lsort -integer [array names chain]] {
  set bterm [$block findBTerm "scan_out\[$n\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_out\[$n\]"
    continue
  }
  set net [$bterm getNet]
  set removed {}
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_tielo"} {
      set next NULL
    } else {
      fail "scan_out\[$n\] is driven by [$inst getName], a $master, not by a tie"
      break
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} {
      lappend removed $inst
    } else {
      $driver disconnect
      break
    }
    set net $next
  }
  foreach inst $removed {
    odb::dbInst_destroy $inst
  }
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  set out_net [odb::dbNet_create $block scan_out_net$n]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$n]
  [$buffer findITerm X] connect $out_net
  set last [lindex $chain($n) end]
  lassign [centre $last] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set scan_out_buffer($n) $buffer
}

# UNUSED TIES
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [$inst getName] ne "scan_tie_lo"} {
    set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# STITCH
proc q_net {flop n i} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_chain${n}_link$i]
    $q connect $net
  }
  return $net
}

set wire_length {}
foreach n [lsort -integer [array names chain]] {
  set previous [port_net "scan_in\[$n\]"]
  set length 0.0
  set last_xy {}
  set i 0
  foreach flop $chain($n) {
    set scd [$flop findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [q_net $flop $n $i]
    set xy [centre $flop]
    if {$last_xy ne ""} {
      set length [expr {$length + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
    incr i
  }
  [$scan_out_buffer($n) findITerm A] connect $previous
  lappend wire_length $length
}

# TIE REMOVAL
set tie [$block findInst scan_tie_lo]
if {$tie ne "NULL"} {
  set tie_net [[$tie findITerm L_LO] getNet]
  if {$tie_net ne "NULL"} {
    if {[llength [$tie_net getITerms]] > 1} {
      fail "[expr {[llength [$tie_net getITerms]] - 1}] pins still hang on scan_tie_lo"
    }
    odb::dbNet_destroy $tie_net
  }
  odb::dbInst_destroy $tie
}

# CHECK THE EDIT
set on_chain 0
foreach n [array names chain] {
  incr on_chain [llength $chain($n)]
}
if {$on_chain != [llength $scan_flops]} {
  fail "[llength $scan_flops] scan flops, but $on_chain on chains"
}
foreach port $functional_clocks {
  foreach iterm [[port_net $port] getITerms] {
    if {![string match clock_mux_* [[$iterm getInst] getName]]} {
      fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on $port"
    }
  }
}

# PORT GROUPS
# A port is timed in shift and capture against the scan clock of the group
# that holds most of the flops it reaches through logic. A port that reaches
# no flop takes the group of the region where its pin lies.
proc cone_flops {net direction} {
  set seen [dict create $net 1]
  set queue [list $net]
  set flops {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "forward" && ![$iterm isInputSignal]} {
        continue
      }
      if {$direction eq "backward" && ![$iterm isOutputSignal]} {
        continue
      }
      if {[string match sg13g2_sdfrbp* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          lappend flops $inst
        }
        continue
      }
      if {[$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [dict exists $seen $other_net]} {
          continue
        }
        if {($direction eq "forward" && [$other isOutputSignal]) ||
            ($direction eq "backward" && [$other isInputSignal])} {
          dict set seen $other_net 1
          lappend queue $other_net
        }
      }
    }
  }
  return $flops
}

set clock_ports [concat $functional_clocks scan_clk0 scan_clk1 scan_clk2 scan_clk3]
foreach g {0 1 2 3} {
  set group_inputs($g) {}
  set group_outputs($g) {}
}
set by_location {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $clock_ports $name] >= 0 || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind n]} {
    set g [expr {$n / 2}]
  } else {
    set net [$bterm getNet]
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    set votes {0 0 0 0}
    if {$net ne "NULL"} {
      foreach flop [cone_flops $net $direction] {
        lset votes $group_of([$flop getName]) [expr {[lindex $votes $group_of([$flop getName])] + 1}]
      }
    }
    set best [lindex [lsort -integer -decreasing [lrange $votes 0 end]] 0]
    if {$best == 0} {
      set box [$bterm getBBox]
      set g [region_of_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      lappend by_location $name
    } else {
      set g [lsearch -exact $votes $best]
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend group_inputs($g) $name
  } else {
    lappend group_outputs($g) $name
  }
}

# SDC FRAGMENT
set sdc [open $layout_dir/scan_groups.sdc w]
puts $sdc "# Generated by flow/scan_insert.tcl from $layout_dir/4_gpl.odb; rerun the scan stage rather than edit it."
puts $sdc "# Scan group of each port for shift and capture: the group that holds most of the flops it reaches."
foreach g {0 1 2 3} {
  puts $sdc "set scan_group_inputs($g) {[lsort -dictionary $group_inputs($g)]}"
  puts $sdc "set scan_group_outputs($g) {[lsort -dictionary $group_outputs($g)]}"
}
close $sdc

# BENCH ARGUMENTS
set plusargs [open $layout_dir/scan_chains.f w]
puts $plusargs "// Generated by flow/scan_insert.tcl from $layout_dir/4_gpl.odb: the chain lengths the scan flush bench expects."
foreach n [lsort -integer [array names chain]] {
  puts $plusargs "+length$n=[llength $chain($n)]"
}
close $plusargs

# REPORT
set lengths {}
foreach n [lsort -integer [array names chain]] {
  lappend lengths [llength $chain($n)]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balance [expr {100.0 * ($longest - $shortest) / $shortest}]

set report [open $layout_dir/5_scan.rpt w]
foreach channel [list stdout $report] {
  puts $channel "SCAN GROUPS"
  puts $channel [format "cut x %.1f um (median %.1f), west cut y %.1f um (median %.1f), east cut y %.1f um (median %.1f)" \
                   $cut_x $median_x $cut_y(west) $median_y(west) $cut_y(east) $median_y(east)]
  foreach g {0 1 2 3} {
    set cfg_count 0
    foreach flop $group_flops($g) {
      if {$clock_of([$flop getName]) eq "clk_cfg"} {
        incr cfg_count
      }
    }
    set gate_count 0
    foreach gate $gates {
      if {$group_of([$gate getName]) == $g} {
        incr gate_count
      }
    }
    puts $channel [format "group %d  %5d flops (%d cfg), %d clock gates, ports %d in %d out" \
                     $g [llength $group_flops($g)] $cfg_count $gate_count [llength $group_inputs($g)] [llength $group_outputs($g)]]
  }
  puts $channel "GROUP CLOCK MUXES"
  foreach line $mux_report {
    puts $channel $line
  }
  puts $channel "SRAM GROUPS"
  foreach line $macro_report {
    puts $channel $line
  }
  puts $channel "CHAINS"
  foreach n [lsort -integer [array names chain]] {
    puts $channel [format "chain %d  group %d  %5d flops  %8.0f um  first %s  last %s" $n [expr {$n / 2}] \
                     [llength $chain($n)] [lindex $wire_length $n] [[lindex $chain($n) 0] getName] [[lindex $chain($n) end] getName]]
  }
  puts $channel [format "balance: longest %d, shortest %d, %.2f%% (limit 5%%)" $longest $shortest $balance]
  puts $channel "clock sinks moved below muxes: $moved"
  puts $channel "ports grouped by location, reaching no flop: [llength $by_location] ([lsort -dictionary $by_location])"
  puts $channel [format "scan_insert: %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
}
close $report

if {$balance > 5.0} {
  fail "chains differ by [format %.2f $balance]%, more than 5%"
}
if {$failures > 0} {
  puts "ERROR: scan_insert found $failures faults"
  exit 1
}

write_db $layout_dir/5_scan.odb
write_def $layout_dir/5_scan.def
