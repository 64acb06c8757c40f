# SIZING GUARD
# Downsizing spends setup slack. Paths that start or end at an SRAM pin set
# the clock lead window, paths between clk_core and clk_cfg set the offset
# that the chip may give clk_cfg, and port paths set the chip's budgets, so
# the cells on them keep their size: the combinational cones in front of
# every SRAM input, behind every SRAM output, on either side of every
# clk_cfg register, behind every input port and in front of every output
# port.
proc sequential_inst {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^sg13g2_(s?dfrbp|slgcp|lgcp|dll|dlh)} [$master getName]]
}

proc cone_from_net {net direction seen_name} {
    upvar 1 $seen_name seen
    set stack [list $net]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set output [$iterm isOutputSignal]
            if {($direction eq "back" && !$output) || ($direction eq "forward" && $output)} {
                continue
            }
            if {[info exists seen([$inst getName])] || [sequential_inst $inst]} {
                continue
            }
            set seen([$inst getName]) $inst
            foreach next [$inst getITerms] {
                if {$direction eq "back" && [$next isInputSignal]} {
                    lappend stack [$next getNet]
                } elseif {$direction eq "forward" && [$next isOutputSignal]} {
                    lappend stack [$next getNet]
                }
            }
        }
    }
}

proc sizing_guard_cells {block} {
    array set seen {}
    set cfg_registers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    cone_from_net [$iterm getNet] back seen
                } elseif {[$iterm isOutputSignal]} {
                    cone_from_net [$iterm getNet] forward seen
                }
            }
            continue
        }
        if {![regexp {^sg13g2_s?dfrbp} [$master getName]]} {
            continue
        }
        set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
        if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk_cfg] < 0} {
            continue
        }
        incr cfg_registers
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                cone_from_net [$iterm getNet] back seen
            } elseif {[$iterm isOutputSignal]} {
                cone_from_net [$iterm getNet] forward seen
            }
        }
    }
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$port getIoType] eq "INPUT"} {
            cone_from_net $net forward seen
        } else {
            cone_from_net $net back seen
        }
    }
    set cells {}
    foreach name [array names seen] {
        lappend cells [get_cells $name]
    }
    puts "sizing guard: [llength $cells] cells at SRAM pins, ports or on the side of $cfg_registers clk_cfg registers"
    return $cells
}
