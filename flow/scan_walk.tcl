proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# CELL FUNCTIONS
# A Liberty function is evaluated with Tcl's expr after its pins are given
# values.
proc output_function {master pin} {
  set lib_pin [get_lib_pins $master/$pin]
  if {$lib_pin eq ""} {
    fail "no Liberty pin $master/$pin"
  }
  return [get_property $lib_pin function]
}

proc evaluate {function values} {
  set text [string map {+ || * &&} $function]
  set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $values &]}]
  return [expr [subst $text]]
}

# A repeater is a cell of one input whose output is that input or its
# complement. Its value is 1 when it inverts.
array set repeater_cache {}
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[info exists ::repeater_cache($master)]} {
    return $::repeater_cache($master)
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [[$iterm getMTerm] getName]
    }
  }
  set kind none
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isBlock]} {
    set function [output_function $master [lindex $outputs 0]]
    if {$function eq [lindex $inputs 0]} {
      set kind 0
    } elseif {$function eq "!$inputs"} {
      set kind 1
    }
  }
  set ::repeater_cache($master) $kind
  return $kind
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# FORWARD THROUGH REPEATERS
# Returns the SCD pins and scan outputs that a net reaches through
# repeaters, each with the parity of the inverters on the way.
proc scan_sinks {net} {
  set sinks {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend sinks [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend sinks [list flop $inst $parity]
        continue
      }
      set kind [repeater_kind $inst]
      if {$kind ne "none"} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$parity ^ $kind}]]
        }
      }
    }
  }
  return $sinks
}

# BACK THROUGH REPEATERS
# Returns the driver of a net ahead of any repeaters and the parity of the
# inverters between.
proc source_of {net} {
  set parity 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      return [list $driver $parity]
    }
    set inst [$driver getInst]
    set kind [repeater_kind $inst]
    if {$kind eq "none"} {
      return [list $driver $parity]
    }
    set parity [expr {$parity ^ $kind}]
    set net [[input_iterm $inst] getNet]
  }
  return [list NULL $parity]
}

# CHAINS
# Each chain is walked from scan_in[n] to scan_out[n], and every link must
# reach exactly one SCD pin or the chain's own scan output.
set chain_count 8
set chained {}
array set chain {}
array set link_parity {}
for {set n 0} {$n < $chain_count} {incr n} {
  set bterm [$block findBTerm "scan_in\[$n\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on scan_in\[$n\]"
  }
  set net [$bterm getNet]
  set chain($n) {}
  set link_parity($n) {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set from [expr {[llength $chain($n)] > 0 ? [[lindex $chain($n) end] getName] : "scan_in\[$n\]"}]
      fail "chain $n: the link from $from reaches [llength $sinks] scan inputs or outputs, not one"
    }
    lassign [lindex $sinks 0] kind target parity
    lappend link_parity($n) $parity
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$n\]"} {
        fail "chain $n ends on port $target"
      }
      break
    }
    if {[dict exists $chained $target]} {
      fail "chain $n returns to [$target getName]"
    }
    dict set chained $target $n
    lappend chain($n) $target
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $n: [$target getName] drives nothing from Q"
    }
  }
  puts "chain $n: [llength $chain($n)] flops, [llength [lsearch -all $link_parity($n) 1]] inverting links"
}

set unchained {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops lie on no chain, the first [lindex $unchained 0]"
}

