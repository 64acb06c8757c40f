set layout_dir $::env(LAYOUT_DIR)

read_db $layout_dir/13_clip_route.odb
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

# FUNCTIONAL COPY
# As for release 1.0: the equivalence check sees no scan outputs.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 8} {
    puts "ERROR: $removed scan outputs found, not 8"
    exit 1
}
write_verilog $layout_dir/final_functional.v
