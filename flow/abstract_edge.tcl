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

