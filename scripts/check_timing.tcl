source [file dirname [info script]]/read_routed.tcl

set failures 0
proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

say [format "%-16s %10s %10s" "clock" "setup ps" "hold ps"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup [slack_of [find_timing_paths -path_delay max -path_group $name -group_path_count 1]]
  set hold [slack_of [find_timing_paths -path_delay min -path_group $name -group_path_count 1]]
  say [format "%-16s %10s %10s" $name $setup $hold]
  foreach {kind slack} [list setup $setup hold $hold] {
    if {$slack != "none" && $slack < 0} {
      say "FAIL $kind $name: $slack ps"
      incr failures
    }
  }
}

# path delay bounds, recovery and removal lie outside the clock groups
set setup [format %.1f [sta::worst_slack -max]]
set hold [format %.1f [sta::worst_slack -min]]
say [format "%-16s %10s %10s" "all paths" $setup $hold]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  say "FAIL paths: no timed path"
  incr failures
}
if {$setup < 0} {
  say "FAIL setup: worst $setup ps"
  report_checks -path_delay max -fields {fanout cap slew}
  incr failures
}
if {$hold < 0} {
  say "FAIL hold: worst $hold ps"
  report_checks -path_delay min -fields {fanout cap slew}
  incr failures
}

say "timing $level $mode $corner: $failures failed"
exit [expr {$failures > 0}]
