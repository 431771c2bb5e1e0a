# a test clock mux stands in the free place nearest its clock pin, fixed
# before placement, so that its tree starts at the pin
proc place_clock_mux {prefix port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # the mux gate takes its super-low-Vt twin: the regular one took 41.6 ps at
  # SS of the partition's core_clk tree (run link-9), whose insertion at the
  # top was over its limit (668.6 ps against 650, run checks-4)
  set cells {}
  set width 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      set master [[$inst getMaster] getName]
      if {[regexp {^(AO22x2_ASAP7_75t)_R$} $master whole base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
      }
      lappend cells $inst
      incr width [[$inst getMaster] getWidth]
    }
  }
  if {[llength $cells] == 0} {
    error "floorplan: no cells under $prefix"
  }

  # rows, and row segments between macros, nearest the pin first
  set ranked {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {$pin_x < [$box xMin] ? [$box xMin] - $pin_x : ($pin_x > [$box xMax] ? $pin_x - [$box xMax] : 0)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    lappend ranked [list [expr {$dx + $dy}] $row]
  }

  foreach entry [lsort -integer -index 0 $ranked] {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set occupied {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend occupied [list [$box xMin] [$box xMax]]
      }
    }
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
    if {$x + $width > [$row_box xMax]} {
      continue
    }
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    return
  }
  error "floorplan: no room for $prefix"
}
