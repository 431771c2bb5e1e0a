# worst setup and hold slack of each clock's path group, and the cell mix
proc write_summary {channel} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set setup "none"
    set hold "none"
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {[llength $paths] > 0} {
      set setup [format %.1f [get_property [lindex $paths 0] slack]]
    }
    set paths [find_timing_paths -path_delay min -path_group $name -group_path_count 1]
    if {[llength $paths] > 0} {
      set hold [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts $channel "clock $name period $period setup $setup hold $hold"
  }
  puts $channel "wns [format %.1f [sta::worst_slack -max]]"
  puts $channel "tns [format %.1f [sta::total_negative_slack -max]]"
  puts $channel "whs [format %.1f [sta::worst_slack -min]]"
  puts $channel "utilization [format %.3f [rsz::utilization]]"

  set placed 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] == "CORE_WELLTAP" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr placed
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $channel "placed_cells $placed"
  puts $channel "slvt_share [format %.3f [expr {double($slvt) / max($placed, 1)}]]"
}
