source [file dirname [info script]]/settings.tcl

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
# both corners, unless a view of one corner alone is being written
set lib_corners [expr {[info exists ::env(LIB_CORNERS)] ? $::env(LIB_CORNERS) : "SS FF"}]
set slow_libs [expr {"SS" in $lib_corners ? [corner_libs SS] : {}}]
set fast_libs [expr {"FF" in $lib_corners ? [corner_libs FF] : {}}]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
foreach lib [split [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}
foreach lib [split [expr {[info exists ::env(EXTRA_FAST_LIBS)] && "FF" in $lib_corners ? $::env(EXTRA_FAST_LIBS) : ""}]] {
  read_liberty $lib
}
