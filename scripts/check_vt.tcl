source [file dirname [info script]]/read_layout.tcl

# logic cells by threshold flavour; macros, taps, fillers and decaps left out
set counts [dict create R 0 L 0 SL 0]
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] whole flavour]} {
    dict incr counts $flavour
  } else {
    lappend other [$master getName]
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

set failures 0
if {$total == 0 || [llength $other] > 0} {
  say "FAIL cells: $total cells of a known flavour, [llength $other] of none ([lrange [lsort -unique $other] 0 4])"
  exit 1
}
say "threshold flavours of $level"
say [format "%-6s %8s %8s %8s" flavour cells share limit]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  set share [expr {100.0 * [dict get $counts $flavour] / $total}]
  say [format "%-6s %8d %7.1f%% %8s" $name [dict get $counts $flavour] $share [expr {$flavour == "SL" ? "35%" : ""}]]
}
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt > 35.0} {
  say [format "FAIL SLVT share: %.1f%% of %d cells, limit 35%%" $slvt $total]
  incr failures
}
say "vt $level: $failures failed"
exit [expr {$failures > 0}]
