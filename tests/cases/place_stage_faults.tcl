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
    # The VDD edge bars on the north edge go, which leaves the north VDD
    # taps with nothing to feed.
    set top_layer [[$db getTech] findLayer TopMetal1]
    set core_top [[$block getCoreArea] yMax]
    set die_top [[$block getDieArea] yMax]
    set removed 0
    foreach wire [[$block findNet VDD] getSWires] {
      foreach sbox [$wire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $top_layer
            && [$sbox yMin] > $core_top && [$sbox yMax] < $die_top} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
    puts "fault: $removed VDD edge bar boxes removed on the north edge"
  }
  default {
    error "no place stage fault $fault"
  }
}

write_db $case_dir/$stage_input.odb
