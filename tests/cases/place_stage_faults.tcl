set layout_dir $::env(LAYOUT_DIR)
set fault $::env(PLACE_FAULT)
set stage_input $::env(PLACE_STAGE_INPUT)
set case_dir $::env(PLACE_CASE_DIR)
file mkdir $case_dir

read_db $layout_dir/$stage_input.odb
set db [ord::get_db]
set block [ord::get_db_block]

switch $fault {
  unclocked_register {
    # One flop loses its clock, so its clock pin is unclocked and its data
    # input an unconstrained endpoint.
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
      }
    }
    set flop [$block findInst [lindex [lsort $flops] 0]]
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect [odb::dbNet_create $block fault_open_clock]
    puts "fault: [$flop getName]/CLK on an undriven net"
  }
  missing_port {
    # The port leaves the netlist, so the constraints name a port that is
    # not there.
    odb::dbBTerm_destroy [$block findBTerm out_ready]
    puts "fault: port out_ready removed"
  }
  loose_macro {
    set macro [$block findInst acc_im.u_macro]
    $macro setPlacementStatus PLACED
    $macro setOrient MX
    lassign [$macro getLocation] x y
    $macro setLocation [expr {$x + 3}] $y
    puts "fault: acc_im.u_macro unfixed, turned to MX and moved 3 dbu"
  }
  open_supply {
    # The VDD edge bars on the north edge go, and so does every VDD strap
    # that reaches a north tap, which leaves those taps with nothing to
    # feed.
    set top_layer [[$db getTech] findLayer TopMetal1]
    set core_top [[$block getCoreArea] yMax]
    set die_top [[$block getDieArea] yMax]
    set taps {}
    foreach bpin [[$block findBTerm VDD] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] == $die_top} {
          lappend taps [list [$box xMin] [$box xMax]]
        }
      }
    }
    set removed 0
    foreach wire [[$block findNet VDD] getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $top_layer || [$sbox yMax] <= $core_top
            || [$sbox yMax] >= $die_top} {
          continue
        }
        set under_tap 0
        foreach tap $taps {
          lassign $tap tap_x1 tap_x2
          if {[$sbox xMin] < $tap_x2 && [$sbox xMax] > $tap_x1} {
            set under_tap 1
          }
        }
        if {[$sbox yMin] > $core_top || $under_tap} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
    puts "fault: $removed VDD edge bar and strap boxes removed on the north edge"
  }
  default {
    error "no place stage fault $fault"
  }
}

write_db $case_dir/$stage_input.odb
