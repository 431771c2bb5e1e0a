# the open band inside the partition edge stays open only on the pin layer
# and above it; M1 to M4 are closed to the edge, so the top reaches each pin
# on M5 alone and never routes beside the partition's own edge wiring
proc close_low_layers {lef_file} {
  set file [open $lef_file r]
  set lines [split [read $file] "\n"]
  close $file
  set size {}
  set layer ""
  set out {}
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line whole width height]} {
      set size [list $width $height]
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line whole layer]} {
      lappend out $line
      continue
    }
    if {[regexp {^\s*RECT\s} $line] && [lsearch {M1 M2 M3 M4} $layer] >= 0 && [llength $size] == 2 && $layer != ""} {
      if {[regexp {^\s*RECT\s+1 1 } $line]} {
        set line "     RECT  0 0 [lindex $size 0] [lindex $size 1] ;"
      }
    }
    if {[regexp {^\s*END\s} $line]} {
      set layer ""
    }
    lappend out $line
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
}

# the abstract merges the partition's wiring near its edge into obstructions
# that cover the pins themselves; the top reaches each pin on M5 straight from
# outside, so the M5 obstruction in the edge band is cut back to leave a slot
# of one spacing either side of every pin on the north and south edges
proc open_pin_slots {lef_file layer band spacing} {
  set file [open $lef_file r]
  set lines [split [read $file] "\n"]
  close $file

  set height 0.0
  set south {}
  set north {}
  set pin ""
  set current ""
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line whole width height]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line whole pin]} {
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set pin ""
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line whole current]} {
      continue
    }
    if {$pin != "" && $current == $layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line whole x0 y0 x1 y1]} {
      set slot [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
      if {$y0 <= 1e-6} {
        lappend south $slot
      } elseif {$y1 >= $height - 1e-6} {
        lappend north $slot
      }
    }
  }
  set south [lsort -real -index 0 $south]
  set north [lsort -real -index 0 $north]

  set out {}
  set in_obs 0
  set current ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line whole current]} {
      lappend out $line
      continue
    }
    if {!$in_obs || $current != $layer || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line whole x0 y0 x1 y1]} {
      lappend out $line
      continue
    }
    set pieces {}
    set low [expr {max($y0, $band)}]
    set high [expr {min($y1, $height - $band)}]
    if {$high > $low} {
      lappend pieces [list $x0 $low $x1 $high {}]
    }
    if {$y0 < $band} {
      lappend pieces [list $x0 $y0 $x1 [expr {min($y1, $band)}] $south]
    }
    if {$y1 > $height - $band} {
      lappend pieces [list $x0 [expr {max($y0, $height - $band)}] $x1 $y1 $north]
    }
    foreach piece $pieces {
      lassign $piece left bottom right top slots
      if {$top <= $bottom} {
        continue
      }
      set start $left
      foreach slot $slots {
        lassign $slot slot_left slot_right
        if {$slot_right <= $start || $slot_left >= $right} {
          continue
        }
        if {$slot_left > $start} {
          lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" $start $bottom $slot_left $top]
        }
        set start [expr {max($start, $slot_right)}]
        incr cut
      }
      if {$start < $right} {
        lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" $start $bottom $right $top]
      }
    }
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "abstract: [llength $south] south and [llength $north] north pin slots on $layer, $cut cuts"
}
