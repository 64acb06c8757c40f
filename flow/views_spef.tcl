source flow/settings.tcl
set top $::env(DESIGN_TOP)
set views_dir $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)

# EXTRACTION
# The platform's rules hold a single model, the one that sign-off uses at
# every corner, so the corners' files carry the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $::env(VIEWS_CORNERS) {
    write_spef $views_dir/${top}_$corner.spef
}
