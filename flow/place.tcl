source [file dirname [info script]]/read_design.tcl

read_db $build_dir/floorplan.odb
source [file dirname [info script]]/scenes.tcl
load_scenes {func_slow}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads

set top_layer [expr {$level == "d2d_link" ? $link_top_layer : $top_top_layer}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# every port that meets logic gets its own buffer, the top's PHY ports too:
# theirs stand in the rows of the north gap, between the die edge and the
# partition pins (without those rows they went to the strip, and their wires
# and repair took the top from 57,000 to 74,000 cells, run top-8)
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
# later repair may take a port buffer out where it gains time, which leaves
# the port on logic, so the partition's buffers stay; at the top the same
# hold left the 800 um scan output wires without repeaters (-1,321 ps)
if {$level == "d2d_link"} {
  set_dont_touch [get_cells -quiet {input* output*}]
} else {
  set phy_buffers [get_cells -quiet -of_objects [get_nets -of_objects [get_ports phy*]] -filter "ref_name =~ BUF*"]
  set_dont_touch $phy_buffers
  puts "place: [llength $phy_buffers] PHY port buffers kept"
}

# first placement, then chains by location
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source [file dirname [info script]]/scan_stitch.tcl

# timing-driven placement with the chains in; at the top, whose paths are
# mostly wire, the buffers of the placer's own repair passes are not kept
# (they were 3,800 of its cells), and repair after placement adds those that
# the placed wires need
set keep_resize [expr {$level == "celle_d2d" ? 0 : 1}]
global_placement -timing_driven -routability_driven -keep_resize_below_overflow $keep_resize \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# the partition's scan output buffers go to the free site nearest their pins:
# placed by wire length alone, one stood beside its chain's last flip-flop,
# 275 um of wire from its pin, and gave the pin 278 ps of slew at the pin's
# own load, over the top's limit once the top's wire was added (layout
# top-42); repair then buffers the wire from the flip-flop to it
if {$level == "d2d_link"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  proc in_macro {x y macros} {
    foreach box $macros {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
    return 0
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName]]} {
      continue
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![regexp {^scan_port_buffer_} [$driver getName]]} {
      error "place: [$bterm getName] is not driven by its scan port buffer"
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # candidates: straight in from the pin, then beside or beyond any macro in the way
    set near_x [expr {min(max($pin_x, [$core xMin] + 1000), [$core xMax] - 2000)}]
    set near_y [expr {min(max($pin_y, [$core yMin] + 300), [$core yMax] - 1000)}]
    set candidates [list [list $near_x $near_y]]
    foreach macro $macros {
      lappend candidates [list [expr {[$macro xMin] - 2000}] $near_y] \
        [list [expr {[$macro xMax] + 1000}] $near_y] \
        [list $near_x [expr {[$macro yMax] + 1000}]] \
        [list $near_x [expr {[$macro yMin] - 1000}]]
    }
    set best ""
    set best_distance 0
    foreach candidate $candidates {
      lassign $candidate x y
      if {$x < [$core xMin] || $x > [$core xMax] - 1000 || $y < [$core yMin] || $y > [$core yMax] - 300} {
        continue
      }
      if {[in_macro $x $y $macros] || [in_macro [expr {$x + 1000}] [expr {$y + 300}] $macros]} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best == ""} {
      error "place: no free site for the buffer of [$bterm getName]"
    }
    $driver setLocation {*}$best
    incr moved
  }
  puts "place: $moved scan output buffers moved beside their pins"
}

# the partitions' scan outputs cross the strip to their ports, and the routed
# wire from the partition pin to the first repair buffer, jogging along the
# partition's edge, reached 514 ps of slew (run top-14); each gets a kept
# buffer just below its pin
if {$level == "celle_d2d"} {
  set block [ord::get_db_block]
  set exits 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "d2d_link"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || ![string match scan_out* [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {[[$inst getBBox] yMin] / 1000.0 - 1.5}]
      set sta_net [get_nets -quiet [$net getName]]
      if {[llength $sta_net] != 1} {
        error "place: net [$net getName] of [$inst getName]/[[$iterm getMTerm] getName] not found"
      }
      set buffer [insert_buffer -net $sta_net -buffer_cell BUFx6f_ASAP7_75t_R \
        -location [list $x $y] -buffer_name scan_exit -net_name scan_exit]
      set_dont_touch $buffer
      incr exits
    }
  }
  puts "place: $exits partition scan outputs buffered at their pins"
}

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# reports
file mkdir $build_dir/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/place_hold.rpt
set summary [open $build_dir/reports/place_summary.txt w]
source [file dirname [info script]]/summary.tcl
write_summary $summary
close $summary
report_design_area

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
