set layout_dir $::env(LAYOUT_DIR)

read_db $layout_dir/6_placed.odb
write_verilog $layout_dir/6_placed.v

# FUNCTIONAL COPY
# The RTL ties the scan outputs low and the chains drive them only after
# the scan stage, so the copy for the equivalence check has no scan outputs.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 8} {
    puts "ERROR: $removed scan outputs found, not 8"
    exit 1
}
write_verilog $layout_dir/6_placed_functional.v
