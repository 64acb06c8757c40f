set layout_dir $::env(LAYOUT_DIR)
set fault $::env(SCAN_FAULT)
set case_dir $::env(SCAN_CASE_DIR)/$fault
file mkdir $case_dir

set db [ord::get_db]

switch $fault {
  gate_enable {
    # One clock gate loses scan_en, so the flop swap must stop.
    read_db $layout_dir/1_floorplan.odb
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] fault_tie]
    set net [odb::dbNet_create $block fault_tie_low]
    [$tie findITerm L_LO] connect $net
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set enable [$inst findITerm SCE]
        $enable disconnect
        $enable connect $net
        break
      }
    }
    write_db $case_dir/1_floorplan.odb
  }
  clock_load {
    # The core clock also feeds a logic gate, which no group mux can serve,
    # so the stitch must stop.
    read_db $layout_dir/4_gpl.odb
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] fault_clock_load]
    [$gate findITerm A] connect [[$block findBTerm clk_core] getNet]
    write_db $case_dir/4_gpl.odb
  }
  default {
    error "no scan stage fault $fault"
  }
}
