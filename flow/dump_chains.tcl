source flow/settings.tcl

set db_file $::env(CAPTURE_DB)
set probe_file $::env(CAPTURE_PROBES)

read_db $db_file
read_liberty $slow_cell_lib
set block [ord::get_db_block]

source flow/scan_walk.tcl

# SRAM ENABLES
# In test modes each macro enable is the functional enable gated by
# test_mode, so the observed enable is the gate's other input. The gate is
# accepted only if it is low for test_mode 1 and passes that input for
# test_mode 0.
# Synthesis may merge the test-mode gate of a macro enable with the logic
# ahead of it, into one gate of three or four inputs. Test mode must hold
# its output low for every value of the other inputs, and the functional
# enable is then the gate's function with test_mode off, probed on the
# gate's input pins.
proc complex_enable {macro pin gate master function test_pin test_parity inputs out_parity} {
  set others [lsearch -all -inline -not -exact $inputs $test_pin]
  set count [llength $others]
  set seen {}
  foreach mode {0 1} {
    for {set code 0} {$code < (1 << $count)} {incr code} {
      set values [dict create $test_pin [expr {$mode ^ $test_parity}]]
      for {set k 0} {$k < $count} {incr k} {
        dict set values [lindex $others $k] [expr {($code >> $k) & 1}]
      }
      set value [expr {[evaluate $function $values] ^ $out_parity}]
      if {$mode == 1 && $value != 0} {
        fail "[$macro getName]/$pin: [$gate getName] ($master, $function) does not hold the enable low in test mode"
      }
      if {$mode == 0} {
        dict set seen $value 1
      }
    }
  }
  if {[dict size $seen] != 2} {
    fail "[$macro getName]/$pin: [$gate getName] ($master, $function) gives a constant enable in functional mode"
  }
  set text [string map {! ~ * & + |} $function]
  set plain [regsub -all {\\(.)} [$gate getName] {\1}]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} {
    set gate_name $plain
  } else {
    set gate_name "\\$plain "
  }
  set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text "\x01&\x01"]
  foreach name $inputs {
    if {$name eq $test_pin} {
      set replacement "1'b$test_parity"
    } else {
      set replacement "dut.$gate_name.$name"
    }
    set text [string map [list "\x01$name\x01" $replacement] $text]
  }
  if {[string first "\x01" $text] >= 0} {
    fail "[$macro getName]/$pin: [$gate getName] ($master, $function) has a term that is not an input pin"
  }
  if {$out_parity} {
    set text "~($text)"
  }
  return [list expr "($text)"]
}

proc enable_probe {macro pin} {
  set iterm [$macro findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$macro getName]/$pin is not connected"
  }
  lassign [source_of [$iterm getNet]] driver out_parity
  if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
    fail "[$macro getName]/$pin has no gate ahead of it"
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  set function [output_function $master [[$driver getMTerm] getName]]
  set test_pin {}
  set enable_pin {}
  set inputs {}
  foreach input [$gate getITerms] {
    if {![$input isInputSignal]} {
      continue
    }
    set name [[$input getMTerm] getName]
    lappend inputs $name
    lassign [source_of [$input getNet]] origin parity
    if {$origin ne "NULL" && [string match *dbBTerm $origin] && [$origin getName] eq "test_mode"} {
      set test_pin $name
      set test_parity $parity
    } else {
      set enable_pin $name
    }
  }
  if {[llength $inputs] == 0 && [regexp {^sg13g2_tie(lo|hi)$} $master]} {
    return [list constant [expr {($master eq "sg13g2_tiehi") ^ $out_parity}]]
  }
  if {[llength $inputs] > 2 && [llength $inputs] <= 4 && $test_pin ne ""} {
    return [complex_enable $macro $pin $gate $master $function $test_pin $test_parity $inputs $out_parity]
  }
  if {[llength $inputs] != 2 || $test_pin eq ""} {
    fail "[$macro getName]/$pin comes from [$gate getName] ($master), not a gate of two to four inputs on test_mode"
  }
  foreach mode {0 1} {
    foreach value {0 1} {
      set pin_value($mode,$value) [expr {[evaluate $function [dict create $test_pin [expr {$mode ^ $test_parity}] $enable_pin $value]] ^ $out_parity}]
    }
  }
  if {$pin_value(1,0) != 0 || $pin_value(1,1) != 0 || $pin_value(0,0) == $pin_value(0,1)} {
    fail "[$macro getName]/$pin: [$gate getName] ($master, $function) does not hold the enable low in test mode"
  }
  return [list pin [$gate getName] $enable_pin $pin_value(0,0)]
}

# OBSERVATION FLOPS
# Each wrapper keeps its port registers beside its macro, under the same
# instance prefix.
set ports {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_name [$macro getName]
  if {![regexp {^(.*)\.u_macro$} $macro_name -> wrapper]} {
    fail "macro $macro_name is not inside a wrapper"
  }
  set address_bits 0
  while {[$macro findITerm "A_ADDR\[$address_bits\]"] ne "NULL"} {
    incr address_bits
  }
  foreach port {A B} {
    lappend ports [list $macro $wrapper $port $address_bits [enable_probe $macro ${port}_MEN]]
  }
}

# Observation flops by wrapper, port and bit
array set observer {}
foreach inst [dict keys $chained] {
  if {[regexp {^(.*)\.u_port_([ab])\.obs_q\\\[([0-7])\\\]\$} [$inst getName] -> wrapper port bit]} {
    set key "$wrapper [string toupper $port] $bit"
    if {[info exists observer($key)]} {
      fail "two observation flops for $key"
    }
    set observer($key) $inst
  }
}

# PROBE FILE
proc verilog_name {name} {
  set plain [regsub -all {\\(.)} $name {\1}]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} {
    return $plain
  }
  return "\\$plain "
}

set flop_index {}
set lengths {}
set names {}
set plain_names {}
set in_parity {}
set out_parity {}
set index 0
for {set n 0} {$n < $chain_count} {incr n} {
  lappend lengths [llength $chain($n)]
  set links $link_parity($n)
  set total 0
  foreach parity $links {
    set total [expr {$total ^ $parity}]
  }
  set running 0
  set k 0
  foreach flop $chain($n) {
    set running [expr {$running ^ [lindex $links $k]}]
    lappend in_parity $running
    lappend out_parity [expr {$total ^ $running}]
    lappend names [verilog_name [$flop getName]]
    lappend plain_names [regsub -all {\\(.)} [$flop getName] {\1}]
    dict set flop_index $flop $index
    incr index
    incr k
  }
}

set out [open $probe_file w]
puts $out "// Written by flow/dump_chains.tcl from $db_file, for tb/capture/scan_capture_tb.sv."
puts $out "localparam int FLOPS = $index;"
puts $out "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit FLOP_IN_PARITY \[FLOPS\] = '{[join $in_parity {, }]};"
puts $out "localparam bit FLOP_OUT_PARITY \[FLOPS\] = '{[join $out_parity {, }]};"
puts $out "localparam string FLOP_NAME \[FLOPS\] = '{"
puts $out "    \"[join $plain_names "\",\n    \""]\""
puts $out "};"
puts $out ""
puts $out "wire flop_q \[FLOPS\];"
puts $out "wire flop_d \[FLOPS\];"
puts $out "wire flop_sce \[FLOPS\];"
puts $out "wire flop_clk \[FLOPS\];"
set index 0
foreach name $names {
  puts $out "assign flop_q\[$index\] = dut.${name}.Q;"
  puts $out "assign flop_d\[$index\] = dut.${name}.D;"
  puts $out "assign flop_sce\[$index\] = dut.${name}.SCE;"
  puts $out "assign flop_clk\[$index\] = dut.${name}.CLK;"
  incr index
}
puts $out ""

puts $out "localparam int OBS_PORTS = [llength $ports];"
set port_names {}
set port_bits {}
set port_flops {}
foreach entry $ports {
  lassign $entry macro wrapper port address_bits probe
  lappend port_names "\"$wrapper $port\""
  lappend port_bits [expr {$address_bits + 34}]
  set row {}
  for {set i 0} {$i < 8} {incr i} {
    set key "$wrapper $port $i"
    if {![info exists observer($key)]} {
      fail "no chained observation flop $i for port $port of $wrapper"
    }
    lappend row [dict get $flop_index $observer($key)]
  }
  lappend port_flops "'{[join $row {, }]}"
}
puts $out "localparam string OBS_PORT_NAME \[OBS_PORTS\] = '{[join $port_names {, }]};"
puts $out "localparam int OBS_BITS \[OBS_PORTS\] = '{[join $port_bits {, }]};"
puts $out "localparam int OBS_FLOP \[OBS_PORTS\]\[8\] = '{[join $port_flops {, }]};"
puts $out "wire \[OBS_WIDTH-1:0\] observed \[OBS_PORTS\];"
set p 0
foreach entry $ports {
  lassign $entry macro wrapper port address_bits probe
  set macro_ref "dut.[verilog_name [$macro getName]]"
  if {[lindex $probe 0] eq "constant"} {
    set enable "1'b[lindex $probe 1]"
  } elseif {[lindex $probe 0] eq "expr"} {
    set enable [lindex $probe 1]
  } else {
    lassign $probe kind gate pin low
    set enable "[expr {$low ? {~} : {}}]dut.[verilog_name $gate].$pin"
  }
  puts $out "assign observed\[$p\] = OBS_WIDTH'({$enable, $macro_ref.${port}_WEN, $macro_ref.${port}_ADDR, $macro_ref.${port}_DIN});"
  puts "port $wrapper $port: enable $enable, [expr {$address_bits + 34}] bits"
  incr p
}
puts $out ""

# The bench names the read-data register inside the kit's macro model.
puts $out "task automatic preload_read_data();"
foreach entry $ports {
  lassign $entry macro wrapper port
  puts $out "    dut.[verilog_name [$macro getName]].`MODEL_READ_DATA_$port = \$urandom;"
}
puts $out "endtask"
close $out
puts "dump_chains: [llength $ports] ports and $index flops written to $probe_file"
