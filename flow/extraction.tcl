# the extraction takes each via's resistance from the database, where the
# technology LEF leaves it at zero: give the cut layers the kit's values from
# setRC.tcl (kilo-ohms there), as sign-off does before it extracts (the top's
# clock arrivals came out 25 ps early at FF without them, layout top-25)
proc set_cut_resistance {} {
  global platform
  set file [open $platform/setRC.tcl r]
  set found 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line whole layer kilo_ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
      incr found
    }
  }
  close $file
  if {$found == 0} {
    error "no via resistance found in $platform/setRC.tcl"
  }
}
