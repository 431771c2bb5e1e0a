source [file dirname [info script]]/read_design.tcl

read_db $build_dir/place.odb
source [file dirname [info script]]/scenes.tcl
load_scenes {func_slow func_fast shift_slow shift_fast}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads
set top_layer [expr {$level == "d2d_link" ? $link_top_layer : $top_top_layer}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5

# memory clock pins stay off the tree while it is built
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] == "d2d_link"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "CLOCK" || [regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        lappend memory_clocks [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr root_only

# memories join the register tree at the nearest leaf buffer of their own clock
source [file dirname [info script]]/clock_root.tcl
foreach entry $memory_clocks {
  lassign $entry iterm root_name
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver ""
    set sinks 0
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      } elseif {[regexp {^SDFH|^DFF} [[[$net_iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver == "" || $sinks == 0 || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[buffered_root $net] != $root_name} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == ""} {
    set best [$block findNet $root_name]
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
propagate_clocks
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

file mkdir $build_dir/reports
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/cts_hold.rpt
source [file dirname [info script]]/summary.tcl
set summary [open $build_dir/reports/cts_summary.txt w]
write_summary $summary
close $summary

write_db $build_dir/cts.odb
