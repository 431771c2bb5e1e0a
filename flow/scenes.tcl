# timing scenes: every mode at the slow and the fast corner; extra views of
# the partition (at the top) come in per corner
proc load_scenes {stage_scenes} {
  global slow_libs fast_libs
  set view_slow [expr {[info exists ::env(EXTRA_LIBS)] ? [split $::env(EXTRA_LIBS)] : {}}]
  set view_fast [expr {[info exists ::env(EXTRA_FAST_LIBS)] ? [split $::env(EXTRA_FAST_LIBS)] : {}}]
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  foreach scene $stage_scenes {
    lassign [split $scene _] mode corner
    if {$corner == "slow"} {
      define_scene $scene -mode $mode -liberty [concat $slow_libs $view_slow]
    } else {
      define_scene $scene -mode $mode -liberty [concat $fast_libs $view_fast]
    }
  }
  set_mode func
}

proc propagate_clocks {} {
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
