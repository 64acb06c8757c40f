set top $::env(DESIGN_TOP)
set views_dir $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)

# NETLISTS
# Fill and decap cells carry no logic, so the logical netlist leaves them
# out. The netlist with supply connections keeps every cell, for LVS.
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
        lappend physical_cells $master
    }
}
set physical_cells [lsort -unique $physical_cells]
puts "views: left out of the logical netlist: [expr {[llength $physical_cells] ? $physical_cells : "none"}]"

if {[llength $physical_cells] > 0} {
    write_verilog -remove_cells $physical_cells $views_dir/$top.v
} else {
    write_verilog $views_dir/$top.v
}
write_verilog -include_pwr_gnd $views_dir/$top.pg.v
