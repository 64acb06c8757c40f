source flow/settings.tcl
set top $::env(DESIGN_TOP)
set views_dir $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)

# EXTRACTION
# The platform's rules hold a single nominal model. Each corner's file is
# scaled from it afterwards, as sign-off scales its maximum and minimum RC.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $views_dir/parts
write_spef $views_dir/parts/${top}_nominal.spef
