# a test clock mux stands in the first free place of the row nearest its
# clock pin, fixed before placement, so that its tree starts at the pin
proc place_clock_mux {prefix port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best_row ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  set row_box [$best_row getBBox]
  set site_width [[$best_row getSite] getWidth]

  set occupied {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend occupied [list [$box xMin] [$box xMax]]
    }
  }

  set cells {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "floorplan: no cells under $prefix"
  }
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }

  # start at the pin's column, snapped to the row's sites
  set x [expr {max([$row_box xMin], min($pin_x, [$row_box xMax] - $width))}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  set clear 0
  while {!$clear} {
    set clear 1
    foreach span $occupied {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [expr {[$row_box xMin] + (([lindex $span 1] - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set clear 0
      }
    }
  }
  foreach inst $cells {
    $inst setOrient [$best_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
