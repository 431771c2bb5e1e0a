source [file dirname [info script]]/../flow/settings.tcl

# one corner's views and the routed database of a level; at the top the
# partition stands in by its own views of that corner
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set link_views $::env(LINK_VIEWS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level == "celle_d2d"} {
  read_lef $link_views/d2d_link.lef
}
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}
if {$level == "celle_d2d"} {
  read_liberty $link_views/d2d_link_$corner.lib
}
read_db $build_dir/eco.odb

# constraints between two reads of the parasitics: the port budgets take
# their reference pins from extracted clock arrivals, and a load set after
# the parasitics is timed wrongly until they are read again
proc read_constraints {sdc} {
  global build_dir
  read_spef $build_dir/final.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef
}
