set layout_dir build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}

read_db $layout_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE AND TIE
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  puts "ERROR: no net scan_en"
  exit 1
}

# Every scan data input hangs on this tie until the stitch after global
# placement, so the net is large only for that one placement run.
set tie_cell [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie_cell findITerm L_LO] connect $tie_net

# FLOP SWAP
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![info exists scan_twin($old_master)]} {
    continue
  }

  # The scan twins have two more pins, which the database refuses in a
  # master swap, so each flop is rebuilt under its own name.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  $inst rename "${name}_swap"
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($old_master)] $name]
  odb::dbInst_destroy $inst

  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  [$twin findITerm SCD] connect $tie_net
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  incr swapped
}

# LEFTOVER SEQUENTIAL CELLS
set failures 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|dl|sdfbb)} $master]} {
    puts "ERROR: [$inst getName] is a $master, which has no scan twin here"
    incr failures
  }
}

# CLOCK GATE TEST ENABLES
# Synthesis may buffer scan_en, so a gate passes when its SCE sits anywhere
# on the buffer tree below the port.
set enable_nets [list $scan_en]
for {set i 0} {$i < [llength $enable_nets]} {incr i} {
  foreach iterm [[lindex $enable_nets $i] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master] && [$iterm isInputSignal]} {
      set out [[$iterm getInst] findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend enable_nets [$out getNet]
      }
    }
  }
}

set gates 0
set enabled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || [lsearch -exact $enable_nets $net] < 0} {
    set found [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    puts "ERROR: clock gate [$inst getName] takes $found on SCE, not scan_en"
    incr failures
  } else {
    incr enabled
  }
}

# REPORT
puts "scan_replace: $swapped flops swapped, $scan_flops scan flops, $enabled of $gates clock gates on scan_en"
if {$failures > 0} {
  puts "ERROR: scan_replace found $failures faults"
  exit 1
}

write_db $layout_dir/2_scan_replace.odb
