# the open band inside the partition edge stays open only on the pin layer
# and above it; M1 to M4 are closed to the edge, so the top reaches each pin
# on M5 alone and never routes beside the partition's own edge wiring
set closed_layers {M1 M2 M3 M4}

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
    if {[regexp {^\s*RECT\s} $line] && $layer in $::closed_layers && [llength $size] == 2} {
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

# the band also holds each pin's own wiring, which the abstract writes as
# obstruction, so the top's router saw a foreign shape at the end of every
# wire that reached a pin (end-of-line keep-out on M5). Each band
# obstruction on the pin layer that the wiring touching the pin covers moves
# into the pin's port. Wiring further along the band stays out, because the
# top's placement and routing take a pin's place from all its shapes, and so
# do the other layers: port shapes under the closed M1 to M4 gave the top's
# router access points that no wire reaches, and on M6 they left the top
# with M6 shorts beside the partitions.
proc move_pin_net_shapes {lef_file block band} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set inner [list [expr {[$die xMin] + round($band * $dbu)}] [expr {[$die yMin] + round($band * $dbu)}] \
    [expr {[$die xMax] - round($band * $dbu)}] [expr {[$die yMax] - round($band * $dbu)}]]
  set strips [list \
    [list [$die xMin] [$die yMin] [$die xMax] [lindex $inner 1]] \
    [list [$die xMin] [lindex $inner 3] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [lindex $inner 0] [$die yMax]] \
    [list [lindex $inner 2] [$die yMin] [$die xMax] [$die yMax]]]

  # signal nets' shapes on the pin layer in the band, bucketed by layer and
  # grid cell, those apart from the pin under ~PIN; the supply straps stay
  # obstruction, since the top's grid joins the supply pins on M6 alone
  set bucket [expr {2 * $dbu}]
  set index [dict create]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set vias 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$bterm getName]
    set rects {}
    set pin_layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
      }
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      $itr begin $wire
      while {[$itr next $shape]} {
        if {![$shape isVia]} {
          lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ""]
          continue
        }
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        set boxes [expr {$via != "NULL" ? [$via getBoxes] : [[$shape getVia] getBoxes]}]
        incr vias
        foreach box $boxes {
          lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] "via $vias"]
        }
      }
    }
    set pieces {}
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1 group
      if {$layer ni $pin_layers} {
        continue
      }
      foreach strip $strips {
        lassign $strip s0 t0 s1 t1
        set c0 [expr {max($x0, $s0)}]
        set d0 [expr {max($y0, $t0)}]
        set c1 [expr {min($x1, $s1)}]
        set d1 [expr {min($y1, $t1)}]
        if {$c0 < $c1 && $d0 < $d1} {
          lappend pieces [list $layer $c0 $d0 $c1 $d1 $group]
        }
      }
    }
    set attached [attached_pieces $pieces]
    for {set number 0} {$number < [llength $pieces]} {incr number} {
      lassign [lindex $pieces $number] layer x0 y0 x1 y1
      set owner [expr {[dict exists $attached $number] ? $pin : "~$pin"}]
      for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
          dict lappend index "$layer $i $j" [list $x0 $y0 $x1 $y1 $owner]
        }
      }
    }
  }

  set file [open $lef_file r]
  set lines [split [read $file] "\n"]
  close $file

  # each obstruction in the band that one pin's shapes cover is given to
  # that pin, and dropped where the pin already has it
  set moved [dict create]
  set gone [dict create]
  set own [dict create]
  set tally [dict create]
  set in_obs 0
  set pin ""
  set layer ""
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*PIN\s+(\S+)} $line whole pin]} {
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      set pin ""
      continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line whole layer]} {
      continue
    }
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line whole x0 y0 x1 y1]} {
      if {[regexp {^\s*END\s*$} $line] && $in_obs} {
        set in_obs 0
      }
      continue
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {!$in_obs} {
      if {$pin != ""} {
        dict set own "$pin $layer $x0 $y0 $x1 $y1" 1
      }
      continue
    }
    if {$layer in $::closed_layers} {
      continue
    }
    if {$x1 > [lindex $inner 0] && $y1 > [lindex $inner 1] && $x0 < [lindex $inner 2] && $y0 < [lindex $inner 3]} {
      continue
    }
    set owner [covering_pin $index $bucket $layer $x0 $y0 $x1 $y1]
    if {$owner == ""} {
      dict incr tally "other $layer"
    } elseif {[string match "- *" $owner]} {
      dict incr tally [lindex $owner 1]
    } else {
      dict set gone $number 1
      if {[dict exists $own "$owner $layer $x0 $y0 $x1 $y1"]} {
        dict incr tally duplicate
      } else {
        dict lappend moved $owner [list $layer [string trim $line]]
        dict incr tally "moved $layer"
      }
    }
  }

  # rewrite: moved rectangles join the pin's first port, and obstruction
  # layers left without a rectangle are dropped
  set out {}
  set pin ""
  set in_port 0
  set in_obs 0
  set number 0
  set held {}
  foreach line $lines {
    incr number
    if {[dict exists $gone $number]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line whole pin]} {
      set in_port 0
    } elseif {$pin != "" && [regexp {^\s*PORT\s*$} $line]} {
      set in_port 1
    } elseif {$in_port && [regexp {^\s*END\s*$} $line]} {
      if {[dict exists $moved $pin]} {
        set last ""
        foreach item [lsort -index 0 [dict get $moved $pin]] {
          lassign $item layer rect
          if {$layer != $last} {
            lappend out "      LAYER $layer ;"
            set last $layer
          }
          lappend out "        $rect"
        }
        dict unset moved $pin
      }
      set in_port 0
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      set pin ""
    } elseif {$in_obs && [regexp {^\s*LAYER\s} $line]} {
      set held $line
      continue
    } elseif {$in_obs && [regexp {^\s*RECT\s} $line] && $held != ""} {
      lappend out $held
      set held ""
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set held ""
    }
    lappend out $line
  }
  if {[dict size $moved] > 0} {
    error "no port written for [join [dict keys $moved]]"
  }

  set file [open $lef_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
  foreach key [lsort [dict keys $tally]] {
    puts "abstract: [dict get $tally $key] band obstructions: $key"
  }
  return [dict size $gone]
}

# the pin whose shapes cover the rectangle; "" where no pin's net overlaps
# it, "- partial" or "- mixed" where one pin's net or several overlap it
# without one covering it, "- apart" where only a pin's wiring apart from
# the pin does
proc covering_pin {index bucket layer x0 y0 x1 y1} {
  set pieces [dict create]
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      if {![dict exists $index "$layer $i $j"]} {
        continue
      }
      foreach item [dict get $index "$layer $i $j"] {
        lassign $item a0 b0 a1 b1 pin
        set c0 [expr {max($a0, $x0)}]
        set d0 [expr {max($b0, $y0)}]
        set c1 [expr {min($a1, $x1)}]
        set d1 [expr {min($b1, $y1)}]
        if {$c0 < $c1 && $d0 < $d1} {
          dict lappend pieces $pin [list $c0 $d0 $c1 $d1]
        }
      }
    }
  }
  if {[dict size $pieces] == 0} {
    return ""
  }
  if {[dict size $pieces] > 1} {
    return "- mixed"
  }
  set pin [lindex [dict keys $pieces] 0]
  if {[string match "~*" $pin]} {
    return "- apart"
  }
  set rects [lsort -unique [dict get $pieces $pin]]
  set xs [lsort -integer -unique [concat [lmap r $rects {lindex $r 0}] [lmap r $rects {lindex $r 2}]]]
  set ys [lsort -integer -unique [concat [lmap r $rects {lindex $r 1}] [lmap r $rects {lindex $r 3}]]]
  if {[lindex $xs 0] > $x0 || [lindex $xs end] < $x1 || [lindex $ys 0] > $y0 || [lindex $ys end] < $y1} {
    return "- partial"
  }
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set hit 0
      foreach r $rects {
        lassign $r c0 d0 c1 d1
        if {$x > $c0 && $x < $c1 && $y > $d0 && $y < $d1} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return "- partial"
      }
    }
  }
  return $pin
}

# numbers of the pieces that the pin's own shapes reach through touching
# shapes on a layer and through vias, as a dict
proc attached_pieces {pieces} {
  set count [llength $pieces]
  set reached [dict create]
  set queue {}
  for {set number 0} {$number < $count} {incr number} {
    if {[lindex $pieces $number 5] == "pin"} {
      dict set reached $number 1
      lappend queue $number
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue number]
    lassign [lindex $pieces $number] layer a0 b0 a1 b1 group
    for {set other 0} {$other < $count} {incr other} {
      if {[dict exists $reached $other]} {
        continue
      }
      lassign [lindex $pieces $other] next c0 d0 c1 d1 link
      if {($group != "" && $group == $link) || ($next == $layer && $a0 <= $c1 && $c0 <= $a1 && $b0 <= $d1 && $d0 <= $b1)} {
        dict set reached $other 1
        lappend queue $other
      }
    }
  }
  return $reached
}

# each supply strap is written as pieces one M7 pitch long. The IR solver
# ties a pin rectangle to the grid at its centre alone, so a strap written
# whole drew the partition's current at the middle of the partition (run
# top-22), where the partition itself draws it along the strap from its M5
# straps. Pieces end under the top's M7 straps of the other supply, so no
# V6 array from the top lands across two of them.
proc split_supply_pins {lef_file pitch cuts} {
  set file [open $lef_file r]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line whole name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line whole name] && $name eq $pin} {
      set pin ""
    }
    if {[dict exists $cuts $pin] &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line whole indent x0 y0 x1 y1] &&
        $x1 - $x0 > 2 * $pitch} {
      set start $x0
      set cut [expr {[dict get $cuts $pin] + ceil(($x0 - [dict get $cuts $pin]) / $pitch) * $pitch}]
      while {$cut < $x1} {
        if {$cut - $start > 0.1 && $x1 - $cut > 0.1} {
          lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $start $y0 $cut $y1]
          set start $cut
        }
        set cut [expr {$cut + $pitch}]
      }
      lappend out [format "%sRECT  %.3f %s %s %s ;" $indent $start $y0 $x1 $y1]
      continue
    }
    lappend out $line
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
}
