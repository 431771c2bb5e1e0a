# holds a placed level and the flow's settings to the floorplan and scan
# targets; prints one line a check and exits 1 on any failure
source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / 1e3}]
set die_height [expr {[$die dy] / 1e3}]

proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - 1000} { return north }
  if {$y <= [$die yMin] + 1000} { return south }
  if {$x <= [$die xMin] + 1000} { return west }
  if {$x >= [$die xMax] - 1000} { return east }
  return inside
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}

proc pins_on {pattern edge} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr count
      if {[edge_of $bterm] != $edge} {
        lappend wrong [$bterm getName]
      }
    }
  }
  check "pins $pattern $edge" [expr {$count > 0 && [llength $wrong] == 0}] "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

proc lane_span {pattern} {
  global block
  set low 1e9
  set high -1e9
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      set x [pin_x $bterm]
      set low [expr {min($low, $x)}]
      set high [expr {max($high, $x)}]
    }
  }
  return [list $low $high]
}

# utilisation from the cells, without taps, over the core less the macros
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1e3 * [$core dy] / 1e3}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / 1e3 * [$master getHeight] / 1e3}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] != "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

# routing layers of the signal pins
set top_layer [expr {$level == "d2d_link" ? $link_top_layer : $top_top_layer}]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check "routing layers" [expr {[llength $high_pins] == 0}] "signal pins at or below $top_layer, [llength $high_pins] above"

if {$level == "d2d_link"} {
  check "settings" [expr {$link_utilization == 0.68 && $link_aspect == 2.0 && $link_top_layer == "M6"}] \
    "utilisation $link_utilization, aspect $link_aspect, top layer $link_top_layer"
  set aspect [expr {[$core dx] / double([$core dy])}]
  check "aspect" [expr {abs($aspect - 2.0) < 0.05}] "core [format %.2f [expr {[$core dx]/1e3}]] x [format %.2f [expr {[$core dy]/1e3}]] um, ratio [format %.3f $aspect]"
  check "utilisation" [expr {$utilization > 0.60 && $utilization < 0.80}] "placed [format %.3f $utilization] from a start of $link_utilization"

  # lanes in order along the north edge
  pins_on rx_* north
  pins_on tx_* north
  foreach pattern {egress_* rsp_* cpl_* ctl_* sts_* core_* scan_* test_mode} {
    pins_on $pattern south
  }
  set ordered 1
  set previous_high -1e9
  for {set lane 0} {$lane < 8} {incr lane} {
    set span_rx [lane_span "^rx_(data|clk)${lane}(\\\[|\$)"]
    set span_tx [lane_span "^tx_data${lane}\\\["]
    set low [expr {min([lindex $span_rx 0], [lindex $span_tx 0])}]
    set high [expr {max([lindex $span_rx 1], [lindex $span_tx 1])}]
    if {$low <= $previous_high} {
      set ordered 0
    }
    set previous_high $high
  }
  check "lane order" $ordered "lane pin groups west to east in lane order"

  # line store memories: south edge, pin edges facing each other
  set orientations {}
  set on_south 1
  foreach inst $macros {
    lappend orientations [$inst getOrient]
    if {[[$inst getBBox] yMin] > [$core yMin] + 1000} {
      set on_south 0
    }
  }
  set orientations [lsort $orientations]
  check "memories" [expr {$orientations == {MY R0} && $on_south}] "orientations $orientations, on the south core edge $on_south"
} else {
  check "settings" [expr {$channel_width <= 12.0 && $top_top_layer == "M7"}] "channel $channel_width um, top layer $top_top_layer"
  set links {}
  set counters {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] == "d2d_link"} {
      lappend links [list [[$inst getBBox] xMin] $inst]
    } else {
      lappend counters $inst
    }
  }
  set links [lsort -integer -index 0 $links]
  set row_ok [expr {[llength $links] == 4}]
  set widest_channel 0.0
  for {set index 0} {$index < [llength $links]} {incr index} {
    set inst [lindex [lindex $links $index] 1]
    if {[$inst getName] != "u_link$index" || [$inst getOrient] != "R0"} {
      set row_ok 0
    }
    if {[[$inst getBBox] yMax] < [$die yMax] - 5000} {
      set row_ok 0
    }
    if {$index > 0} {
      set left [lindex [lindex $links [expr {$index - 1}]] 1]
      set channel [expr {([[$inst getBBox] xMin] - [[$left getBBox] xMax]) / 1e3}]
      set widest_channel [expr {max($widest_channel, $channel)}]
    }
  }
  check "partitions" [expr {$row_ok && $widest_channel <= 12.0}] "[llength $links] in link order on the north edge in R0, widest channel $widest_channel um"
  set counter_ok [expr {[llength $counters] == 4}]
  foreach inst $counters {
    if {[[$inst getBBox] yMin] > [$core yMin] + 1000} {
      set counter_ok 0
    }
  }
  check "counter memories" $counter_ok "[llength $counters] against the south core edge"
  pins_on phy* north
  foreach pattern {req_* rsp_* fence_*} {
    pins_on $pattern south
  }
  pins_on cfg_* west
  pins_on core_* west
  pins_on scan_* east
  set centre [expr {[$die xMin] / 1e3 + $die_width / 2.0}]
  set span [lane_span {^req_}]
  check "fabric centre" [expr {abs(([lindex $span 0] + [lindex $span 1]) / 2.0 - $centre) < 120.0}] "request pins around [format %.1f [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]] um, die centre [format %.1f $centre] um"
  set clock_bterm [$block findBTerm core_clk]
  set clock_box [$clock_bterm getBBox]
  check "clock corner" [expr {[$clock_box yMin] < [$die yMin] + 10000}] "core_clk within 10 um of the south-west corner"
}

# scan chains
set chains_file [file join [file dirname $::env(DEF)] scan_chains.txt]
if {![file exists $chains_file]} {
  check "scan chains" 0 "no chain report $chains_file"
} else {
  set file [open $chains_file r]
  set longest 0
  set chains 0
  set bad_end 0
  set last ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain ([0-9]+) \S+ \S+ (\S+) ([0-9]+)} $line whole index domain count]} {
      if {$last != "" && [regexp {stage1} $last]} {
        incr bad_end
      }
      incr chains
      set longest [expr {max($longest, $count)}]
    } elseif {[regexp {^  (\S+)} $line whole name]} {
      set last $name
    }
  }
  if {$last != "" && [regexp {stage1} $last]} {
    incr bad_end
  }
  close $file
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[} [$bterm getName]]} {
      incr ports
    }
  }
  set own_ports [expr {$level == "d2d_link" ? $ports : $ports - 128}]
  check "scan chains" [expr {$chains == $own_ports && $longest <= 1000 && $bad_end == 0}] \
    "$chains chains for $own_ports ports, longest $longest flip-flops, $bad_end ending on a synchroniser's first stage"
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
