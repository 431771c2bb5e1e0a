source [file dirname [info script]]/read_layout.tcl

set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1e3 * [$core dy] / 1e3}]
set cell_area 0.0
set macro_area 0.0
set macros 0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler $master]} {
    continue
  }
  set area [expr {[$master getWidth] / 1e3 * [$master getHeight] / 1e3}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}

set failures 0
if {$core_area <= 0 || $cell_area <= 0} {
  say "FAIL area: core $core_area um2, cells $cell_area um2"
  exit 1
}
set occupied [expr {($cell_area + $macro_area) / $core_area}]
set logic [expr {$cell_area / ($core_area - $macro_area)}]

# the specification sizes the partition at 68% of its free core area; it
# gives the top no figure
set planned [expr {$level == "d2d_link" ? "68.0%" : "none given"}]
say "utilization of $level"
say [format "%-34s %12s" "core area" [format "%.1f um2" $core_area]]
say [format "%-34s %12s" "standard cells (no fill, no taps)" [format "%.1f um2" $cell_area]]
say [format "%-34s %12s" "macros ($macros)" [format "%.1f um2" $macro_area]]
say [format "%-34s %11.1f%%" "cells and macros over the core" [expr {100.0 * $occupied}]]
say [format "%-34s %11.1f%%   specification %s" "cells over the core less macros" [expr {100.0 * $logic}] $planned]

if {$occupied > 1.0} {
  say [format "FAIL utilization: %.1f%% of the core is more than it holds" [expr {100.0 * $occupied}]]
  incr failures
}
if {[llength $outside] > 0} {
  say "FAIL placement: [llength $outside] instances unplaced or outside the core ([lrange $outside 0 3])"
  incr failures
}
say "utilization $level: $failures failed"
exit [expr {$failures > 0}]
