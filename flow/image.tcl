source flow/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# LAYOUT
# The supply grid is left out, because its straps would hide the cells.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
