set layout_dir $::env(LAYOUT_DIR)
set case_dir $::env(SCAN_CASE_DIR)
file mkdir $case_dir

read_db $layout_dir/6_placed.odb
set block [ord::get_db_block]

# The first flop of a chain: down from its scan input through repeaters to
# the one SCD pin it reaches.
proc first_scan_input {port} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    error "no scan input below $port"
}

# MISSTITCH
# The heads of chains 2 and 3 trade their scan inputs, as a crossed stitch
# would, so scan_in[2] comes out of scan_out[3] and the other way round.
set upper [first_scan_input "scan_in\[2\]"]
set lower [first_scan_input "scan_in\[3\]"]
set upper_net [$upper getNet]
set lower_net [$lower getNet]
$upper disconnect
$lower disconnect
$upper connect $lower_net
$lower connect $upper_net

write_verilog $case_dir/misstitch.v
