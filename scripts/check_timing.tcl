source [file dirname [info script]]/read_routed.tcl

set failures 0
proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

say [format "%-16s %10s %10s" "group" "setup ps" "hold ps"]
# a group name with a space must go as one list element: an unknown name
# is passed over with a warning, and every group is reported instead
foreach name [concat [lmap clock [all_clocks] {get_name $clock}] {asynchronous {path delay}}] {
  set setup [slack_of [find_timing_paths -path_delay max -path_group [list $name] -group_path_count 1]]
  set hold [slack_of [find_timing_paths -path_delay min -path_group [list $name] -group_path_count 1]]
  say [format "%-16s %10s %10s" $name $setup $hold]
  foreach {kind slack} [list setup $setup hold $hold] {
    if {$slack != "none" && $slack < 0} {
      say "FAIL $kind $name: $slack ps"
      incr failures
    }
  }
}

set setup [format %.1f [sta::worst_slack -max]]
set hold [format %.1f [sta::worst_slack -min]]
say [format "%-16s %10s %10s" "all paths" $setup $hold]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  say "FAIL paths: no timed path"
  incr failures
}
foreach {kind delay slack} [list setup max $setup hold min $hold] {
  if {$slack < 0} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    say "FAIL $kind: worst $slack ps from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    report_checks -path_delay $delay -fields {fanout cap slew}
    incr failures
  }
}

# paths that start and end inside one partition, to set beside the
# partition's own run; these are reported, and judged with the rest above
if {$level == "celle_d2d"} {
  set registers [all_registers -cells]
  foreach partition $partitions {
    set inside [get_cells [lsearch -all -inline -glob [lmap cell $registers {get_full_name $cell}] $partition/*]]
    set setup [slack_of [find_timing_paths -path_delay max -from $inside -to $inside -sort_by_slack -group_path_count 1]]
    set hold [slack_of [find_timing_paths -path_delay min -from $inside -to $inside -sort_by_slack -group_path_count 1]]
    say [format "%-16s %10s %10s" "inside $partition" $setup $hold]
  }
}

# scan paths across the partition edge: in mode shift the partitions' flops
# take scan_clk ahead of the top's, and the partition views have no shift
# arcs, so only this session times the paths that join the two levels
if {$level == "celle_d2d" && $mode == "shift"} {
  set top_registers {}
  set partition_registers {}
  foreach cell $registers {
    if {[lsearch -exact $partitions [lindex [split [get_full_name $cell] /] 0]] >= 0} {
      lappend partition_registers $cell
    } else {
      lappend top_registers $cell
    }
  }
  say [format "%-24s %7s %10s %10s" "across the edge" "paths" "setup ps" "hold ps"]
  foreach {name from to} [list "top to partitions" $top_registers $partition_registers "partitions to top" $partition_registers $top_registers] {
    set setup_paths [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
    set hold_paths [find_timing_paths -path_delay min -from $from -to $to -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
    say [format "%-24s %7d %10s %10s" $name [llength $hold_paths] [slack_of $setup_paths] [slack_of $hold_paths]]
  }

  # every scan pin of a partition must lie on a timed path at both checks
  foreach {name pattern} {"chain inputs" scan_in* "chain outputs" scan_out*} {
    set pins [get_pins [lmap partition $partitions {string cat $partition / $pattern}]]
    set setup 1e9
    set hold 1e9
    set untimed {}
    foreach pin $pins {
      set setup_paths [find_timing_paths -path_delay max -through $pin -sort_by_slack -group_path_count 1]
      set hold_paths [find_timing_paths -path_delay min -through $pin -sort_by_slack -group_path_count 1]
      if {[llength $setup_paths] == 0 || [llength $hold_paths] == 0} {
        lappend untimed [get_full_name $pin]
        continue
      }
      set setup [expr {min($setup, [get_property [lindex $setup_paths 0] slack])}]
      set hold [expr {min($hold, [get_property [lindex $hold_paths 0] slack])}]
    }
    say [format "%-24s %7d %10.1f %10.1f" "partition $name" [llength $pins] $setup $hold]
    if {[llength $pins] == 0 || [llength $untimed] > 0} {
      say "FAIL partition $name: [llength $pins] pins, untimed: [lrange $untimed 0 3]"
      incr failures
    }
  }
}

say "timing $level $mode $corner: $failures failed"
exit [expr {$failures > 0}]
