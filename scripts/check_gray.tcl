source [file dirname [info script]]/read_routed.tcl

set failures 0

# every bit's delay for the gray report, when it asks for them
set bits_channel ""
if {[info exists ::env(GRAY_BITS)]} {
  set bits_channel [open $::env(GRAY_BITS) w]
}
proc record {args} {
  global bits_channel
  if {$bits_channel != ""} {
    puts $bits_channel [join $args "\t"]
  }
}

proc check {name ok detail} {
  global failures
  if {!$ok} {
    say "FAIL $name: $detail"
    incr failures
  }
}

# every gray-coded pointer of a partition, by its synchroniser
set buses {}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend buses "u_rx_path.g_lane\[$lane\].u_lane.u_buffer.u_write_sync"
  lappend buses "u_rx_path.g_lane\[$lane\].u_lane.u_buffer.u_read_sync"
}
lappend buses u_tx_path.u_tx_fifo.u_write_pointer_sync u_tx_path.u_tx_fifo.u_read_pointer_sync
set scopes [expr {$level == "d2d_link" ? [list ""] : [lmap partition $partitions {string cat $partition /}]}]

say "gray pointers of $level at $corner, mode $mode"
say [format "%-60s %4s %9s %9s %8s  %s" bus bits "first ps" "last ps" "skew ps" "worst bit"]
set worst_delay 0.0
set worst_skew 0.0
set count 0
foreach scope $scopes {
  foreach bus $buses {
    set name $scope$bus
    set flops [get_cells -quiet "$name.stage1\\\[*\\\]*"]
    if {[llength $flops] == 0} {
      check $name 0 "no first-stage flip-flop found"
      record missing $name
      continue
    }
    incr count
    set low 1e9
    set high -1e9
    set unknown 0
    set worst_bit ""
    foreach flop $flops {
      set pin [get_pins -quiet [get_full_name $flop]/D]
      set paths [find_timing_paths -to $pin -path_delay max]
      if {[llength $pin] == 0 || [llength $paths] == 0} {
        incr unknown
        continue
      }
      # the crossing bound ignores clock latency, so the arrival at the first
      # stage counts from the launching register's clock pin; a path that is
      # not held by that bound would carry the latency and is refused
      set path [lindex $paths 0]
      set delay [get_property [lindex [get_property $path points] end] arrival]
      set required [expr {[get_property $path slack] + $delay}]
      if {$required > 560.0 || $required < 380.0} {
        check [get_full_name $flop] 0 [format "required time %.1f ps: not held by the 480 ps crossing bound" $required]
      }
      set launch [get_name [get_property $path startpoint_clock]]
      set capture [get_name [get_property $path endpoint_clock]]
      if {$launch == $capture} {
        check "[get_full_name $flop]" 0 "launched by its own clock $launch, not a crossing"
      }
      set low [expr {min($low, $delay)}]
      if {$delay > $high} {
        set high $delay
        set worst_bit [get_full_name $flop]
      }
      set start [get_property $path startpoint]
      set start_clock [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock == 1"]
      set latency [expr {[llength $start_clock] == 1 ? [format %.2f [get_property $start_clock arrival_max_rise]] : "-"}]
      record bit $name [get_full_name $flop] [get_full_name $start] $launch $capture [format %.2f $delay] $latency
    }
    if {$unknown > 0} {
      check $name 0 "$unknown of [llength $flops] bits have no timed path to the first stage"
      record untimed $name $unknown [llength $flops]
      continue
    }
    set skew [expr {$high - $low}]
    set worst_delay [expr {max($worst_delay, $high)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    say [format "%-60s %4d %9.1f %9.1f %8.1f  %s" $name [llength $flops] $low $high $skew [string range $worst_bit [string length $name.] end]]
    check "$name delay" [expr {$high <= 480}] [format "%.1f ps, limit 480 ps" $high]
    check "$name skew" [expr {$skew <= 200}] [format "%.1f ps, limit 200 ps" $skew]
  }
}
set expected [expr {[llength $buses] * [llength $scopes]}]
check "buses" [expr {$count == $expected}] "$count of $expected buses found"
say [format "%d buses, worst bit %.1f ps (limit 480), worst skew %.1f ps (limit 200)" $count $worst_delay $worst_skew]
say "gray $level $corner: $failures failed"
record verdict $level $corner $failures
if {$bits_channel != ""} {
  close $bits_channel
}
exit [expr {$failures > 0}]
