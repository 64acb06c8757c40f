# AREA AND SLACK
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {$area / ($dbu * $dbu)}]
}

# Worst setup and hold slack of each scene, in ns.
proc slack_summary {label} {
    set line [format "%-12s" $label]
    foreach scene [get_scenes] {
        append line [format "  %s %.3f/%.3f" [get_name $scene] \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
    return $line
}
