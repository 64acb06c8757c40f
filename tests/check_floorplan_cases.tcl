set case_dir build/tests/floorplan
if {[info exists ::env(FLOORPLAN_CASE_DIR)]} {
  set case_dir $::env(FLOORPLAN_CASE_DIR)
}
file delete -force $case_dir
file mkdir $case_dir
set ::env(FLOORPLAN_CASE_DIR) $case_dir

# The case and the check run in fresh sessions of the tool that runs this
# file, so that every case starts from an empty database.
set tool [info nameofexecutable]

proc run {log script} {
  set status [catch {exec $::tool -exit $script >& $log} message options]
  if {$status == 0} {
    return 0
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    return [lindex $code 2]
  }
  return -1
}

# Each bad case breaks one thing, and the check named beside it must fail.
set cases {
  good           {}
  settings       settings
  die            die
  core_insets    core_insets
  utilization    utilization
  halos          halos
  macro_orient   macro_orient
  macro_rows     macro_rows
  pin_sides      pin_sides
  pin_layers     pin_layers
  routing_layers routing_layers
  scan_chains    scan_chains
  chain_balance  chain_balance
  chain_groups   chain_groups
  chain_ends     chain_ends
  group_clocks   group_clocks
  scan_enable    scan_enable
}

set misses 0

# A layout that is not there must fail too, never pass by default.
set ::env(FLOORPLAN_DEF) $case_dir/missing.def
set ::env(FLOORPLAN_SETTINGS) flow/settings.tcl
set status [run $case_dir/missing.check.log tests/check_floorplan.tcl]
set channel [open $case_dir/missing.check.log]
set text [read $channel]
close $channel
set ok [expr {$status == 1 && [regexp -line {^FAIL +setup} $text]}]
puts [format "%s %-16s exit %s" [expr {$ok ? "OK  " : "MISS"}] missing $status]
if {!$ok} {
  incr misses
}

foreach {case check} $cases {
  set ::env(FLOORPLAN_CASE) $case
  if {[run $case_dir/$case.case.log tests/cases/floorplan_case.tcl] != 0 || ![file exists $case_dir/$case.def]} {
    puts [format "MISS %-16s the case was not built, see %s" $case $case_dir/$case.case.log]
    incr misses
    continue
  }

  set ::env(FLOORPLAN_DEF) $case_dir/$case.def
  set ::env(FLOORPLAN_SETTINGS) $case_dir/$case.settings.tcl
  set log $case_dir/$case.check.log
  set status [run $log tests/check_floorplan.tcl]
  set channel [open $log]
  set text [read $channel]
  close $channel
  set failed [regexp -all -line -inline {^FAIL +(\S+)} $text]
  set failed [lmap {line name} $failed { set name }]

  if {$check eq ""} {
    set ok [expr {$status == 0 && [llength $failed] == 0 && [string match "*every check passed*" $text]}]
  } else {
    set ok [expr {$status == 1 && $check in $failed}]
  }
  set detail "exit $status, failed: [expr {[llength $failed] ? $failed : "none"}]"
  puts [format "%s %-16s %s" [expr {$ok ? "OK  " : "MISS"}] $case $detail]
  if {!$ok} {
    incr misses
  }
}

if {$misses > 0} {
  puts "check_floorplan_cases: $misses cases did not end as expected"
  exit 1
}
puts "check_floorplan_cases: the good case passes and every bad case fails its check"
exit 0
