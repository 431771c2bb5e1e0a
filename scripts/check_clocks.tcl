source [file dirname [info script]]/read_routed.tcl

set failures 0
proc check {name ok detail} {
  global failures
  if {!$ok} {
    say "FAIL $name: $detail"
    incr failures
  }
}

# latency of a rising edge at a pin, midway between the early and the late
# arrival; the SDC's derates are symmetric, so this is the underated figure
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# register clock pins and memory clock pins of one clock
proc clock_sinks {clock} {
  set sinks [get_pins -quiet [all_registers -clock_pins -clock $clock -edge_triggered]]
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin is_register_clock] && [lsearch [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc measure {clock insertion_limit skew_limit} {
  global latest
  set sinks [clock_sinks $clock]
  set low 1e9
  set high -1e9
  set late_pin ""
  set early_pin ""
  set unknown 0
  foreach pin $sinks {
    set time [latency $pin]
    if {$time == ""} {
      incr unknown
      continue
    }
    set path [split [get_full_name $pin] /]
    set partition [lindex $path 0]
    if {[llength $path] > 2 && (![info exists latest($clock,$partition)] || $time > $latest($clock,$partition))} {
      set latest($clock,$partition) $time
    }
    if {$time > $high} {
      set high $time
      set late_pin [get_full_name $pin]
    }
    if {$time < $low} {
      set low $time
      set early_pin [get_full_name $pin]
    }
  }
  set count [llength $sinks]
  if {$count == 0 || $unknown > 0} {
    check "$clock sinks" 0 "$count sinks, $unknown without a clock arrival"
    return
  }
  set skew [expr {$high - $low}]
  say [format "%-16s %7d %9.1f %9.1f %7.1f %9s %7s" $clock $count $low $high $skew $insertion_limit $skew_limit]
  check "$clock insertion" [expr {$high <= $insertion_limit}] [format "%.1f ps at %s, limit %s ps" $high $late_pin $insertion_limit]
  check "$clock skew" [expr {$skew <= $skew_limit}] [format "%.1f ps from %s to %s, limit %s ps" $skew $early_pin $late_pin $skew_limit]
}

# core_clk insertion split at the partition pin: the partition's own tree at
# SS, as its abstract's notes give it, and the rest of the specification's
# 650 ps for the top up to each partition pin
set insertion_limit 650
set partition_insertion 260
if {[info exists ::env(PARTITION_INSERTION)]} {
  set partition_insertion $::env(PARTITION_INSERTION)
}
if {![string is double -strict $partition_insertion] || $partition_insertion <= 0 || $partition_insertion >= $insertion_limit} {
  say "FAIL input: partition insertion '$partition_insertion' is not a time within $insertion_limit ps"
  exit 1
}
set pin_insertion [expr {$insertion_limit - $partition_insertion}]

say "clock tree of $level at $corner, mode $mode"
say [format "%-16s %7s %9s %9s %7s %9s %7s" clock sinks "first ps" "last ps" "skew ps" "insertion" "skew"]
if {$level == "d2d_link"} {
  # core_clk here counts from the partition pin
  measure core_clk $partition_insertion 120
  foreach lane {0 1 2 3 4 5 6 7} {
    measure rx_clk$lane 380 60
  }
  measure tx_clk 380 60
} else {
  measure core_clk $insertion_limit 120
  foreach link {0 1 2 3} {
    foreach lane {0 1 2 3 4 5 6 7} {
      measure phy${link}_rx_clk$lane 380 60
    }
    measure phy${link}_tx_clk 380 60
  }

  # the split at each partition's core_clk pin, taken at the first cell
  # inside it, and the total to the partition's latest sink
  say [format "%-16s %9s %9s %9s" "core_clk" "to pin ps" "inside ps" "total ps"]
  foreach partition $partitions {
    set entry -1e9
    set loads [get_pins -quiet -of_objects [get_nets -quiet $partition/core_clk] -filter "direction == input"]
    foreach pin $loads {
      set time [latency $pin]
      if {$time != ""} {
        set entry [expr {max($entry, $time)}]
      }
    }
    if {$entry < 0 || ![info exists latest(core_clk,$partition)]} {
      check "$partition core_clk pin" 0 "no clock arrival at the partition's core_clk pin or its sinks"
      continue
    }
    set total $latest(core_clk,$partition)
    set inside [expr {$total - $entry}]
    say [format "%-16s %9.1f %9.1f %9.1f" $partition $entry $inside $total]
    check "$partition core_clk to pin" [expr {$entry <= $pin_insertion}] [format "%.1f ps, limit %.0f ps" $entry $pin_insertion]
    check "$partition core_clk inside" [expr {$inside <= $partition_insertion}] [format "%.1f ps, limit %.0f ps" $inside $partition_insertion]
    check "$partition core_clk total" [expr {$total <= $insertion_limit}] [format "%.1f ps, limit %s ps" $total $insertion_limit]
  }
}

say "clocks $level $corner: $failures failed"
exit [expr {$failures > 0}]
