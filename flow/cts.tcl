source [file dirname [info script]]/read_design.tcl

read_db $build_dir/place.odb
source [file dirname [info script]]/scenes.tcl
load_scenes {func_slow func_fast shift_slow shift_fast}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads
set top_layer [expr {$level == "d2d_link" ? $link_top_layer : $top_top_layer}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# clock wires are estimated on the layer where the tree is routed: M5 in the
# partition, M6 for the top's trunk across the die (sized for M5, the top's
# stages came out a quarter shorter than M6 allows, layout top-25)
set_wire_rc -clock -layer [expr {$level == "celle_d2d" ? "M6" : "M5"}]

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

# a partition's lane and transmit clock pins take their clocks straight from
# the PHY pins above them and need no tree at the top, and its scan clock pin
# has no timing of its own in the partition's views; all of them join their
# nets again once the tree is built
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "d2d_link"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net == "NULL" || ![regexp {^(rx_clk[0-9]|tx_clk|scan_clk)$} $pin_name]} {
      continue
    }
    lappend partition_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# super-low-Vt buffers take about a third off each stage of the tree, which the
# insertion budget needs; they are a few percent of the cells
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr root_only

# The tree builder gives core_clk's pin net a root buffer whose one load is
# the test mux, placed beside the pin. That stage took 20 ps at SS in each
# partition and 17 ps at the top (layouts link-11 and top-34, clock path of
# u_link3's line store) and nothing else: the mux's functional input now takes
# the pin net itself.
proc drop_pin_root_buffer {port_name} {
  set block [ord::get_db_block]
  set port_net [$block findNet $port_name]
  if {$port_net == "NULL"} {
    error "cts: no net $port_name"
  }
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "cts: $port_name drives [llength $loads] pins, one root buffer expected"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    error "cts: $port_name drives [[$buffer getMaster] getName], a root buffer expected"
  }
  set out_net [[$buffer findITerm Y] getNet]
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1 || ![regexp {^AO22} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    error "cts: the root buffer of $port_name drives [llength $sinks] pins, the test mux alone expected"
  }
  set mux_pin [lindex $sinks 0]
  set buffer_name [$buffer getName]
  $mux_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  $mux_pin connect $port_net
  puts "cts: $buffer_name taken out, [[$mux_pin getInst] getName]/[[$mux_pin getMTerm] getName] on $port_name"
}
drop_pin_root_buffer core_clk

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
  # at the top the memory hangs one level above that leaf: on the leaf net its
  # pin came 43 ps after the latest register (layout top-25). In the partition
  # the same step made the line store 70 ps early against its registers
  # (link-12), and the top's tree, balancing to that, came 40 ps later, so the
  # partition keeps its memories on the leaf.
  if {$level == "celle_d2d" && $best != [$block findNet $root_name]} {
    foreach net_iterm [$best getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set parent [[[$net_iterm getInst] findITerm A] getNet]
        if {$parent != "NULL"} {
          set best $parent
        }
      }
    }
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# the top's trunk, every tree net above the leaves, is routed at double
# width and spacing: the trunk from the south-west pin to the far partition
# held half of core_clk's insertion (layout top-25)
if {$level == "celle_d2d"} {
  create_ndr -name clock_trunk -width *2 -spacing *2
  set trunk 0
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver ""
    set leaf 0
    foreach net_iterm [$net getITerms] {
      set master [[$net_iterm getInst] getMaster]
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      } elseif {![regexp {^BUF} [$master getName]] && [$master getName] != "d2d_link"} {
        set leaf 1
      }
    }
    if {$driver == "" || $leaf || ![regexp {^(clkbuf_|u_core_clock_mux)} [$driver getName]]} {
      continue
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
  puts "cts: $trunk trunk nets at double width"
}

foreach entry $partition_clock_pins {
  lassign $entry iterm net_name
  $iterm connect [$block findNet $net_name]
}
puts "cts: [llength $partition_clock_pins] partition clock pins joined after the tree"

# scan_clk runs from its east pin across the die to the four partitions and
# to the test mux at the south-west corner with no tree of its own
if {$level == "celle_d2d"} {
  repair_clock_nets -max_wire_length 150
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
propagate_clocks
estimate_parasitics -placement

# in mode shift a partition's registers take scan_clk from its own pin, while
# the top's take it from the core clock tree behind the test mux, so the
# partitions shifted 470 ps ahead of the top at SS (layout top-25, flat check)
# and no one window at the scan ports held both. Delay cells before each
# partition's scan_clk pin bring it to the arrival of the same partition's
# core_clk pin, which the tree sets level with the top's registers, less the
# lead that the partition's views give: its own scan_clk tree to the test
# muxes is longer than core_clk's way (91.1 ps at SS, layout link-14). Cells
# of about 100 ps go first, then cells of about 30 ps, each kept while at
# least half of its step was left to cover.
if {$level == "celle_d2d"} {
  set lead_file [file join [file dirname [lindex [split $::env(EXTRA_LEFS)] 0]] d2d_link_shift_lead.txt]
  set file [open $lead_file r]
  if {![regexp {scan_clk_lead_ps ([-0-9.]+)} [read $file] whole lead]} {
    error "cts: no scan_clk lead in $lead_file"
  }
  close $file
  set_mode shift
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != "d2d_link"} {
      continue
    }
    set name [$inst getName]
    set scan_pin [get_pins $name/scan_clk]
    set core_pin [get_pins $name/core_clk]
    set before [expr {[get_property $core_pin arrival_max_rise] - [get_property $scan_pin arrival_max_rise] - $lead}]
    set gap $before
    set count 0
    foreach {delay_cell step} {HB4xp67_ASAP7_75t_R 100.0 HB1xp67_ASAP7_75t_R 30.0} {
      while {$gap > [expr {$delay_cell == "HB4xp67_ASAP7_75t_R" ? $step : $step / 2.0}] && $count < 40} {
        insert_buffer -buffer_cell $delay_cell -load_pins $scan_pin -buffer_name ${name}_shift_delay -net_name ${name}_shift_clock
        estimate_parasitics -placement
        set left [expr {[get_property $core_pin arrival_max_rise] - [get_property $scan_pin arrival_max_rise] - $lead}]
        set step [expr {$gap - $left}]
        set gap $left
        incr count
      }
    }
    puts "cts: $name scan_clk [format %.1f $before] ps ahead of its core_clk arrival less the lead, $count delay cells, [format %.1f $gap] ps left"
  }
  set_mode func
}

# a leaf whose sinks are spread along a pin edge can exceed the typical-corner
# clock slew limit of 60 ps; 75 ps at the slow corner keeps it under, so such
# drivers are upsized until they meet it
set leaf_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set slew_target 75.0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sink_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sink_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set size [lsearch $leaf_sizes [[$inst getMaster] getName]]
  while {$size >= 0} {
    set worst 0.0
    foreach pin $sink_pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $slew_target || $size == [llength $leaf_sizes] - 1} {
      break
    }
    incr size
    replace_cell [get_cells [$inst getName]] [lindex $leaf_sizes $size]
    estimate_parasitics -placement
    puts "cts: [$inst getName] to [lindex $leaf_sizes $size], sinks at [format %.1f $worst] ps"
  }
}

repair_timing -setup -repair_tns 100
# hold repair may use the regular-Vt delay cells, which the general list bars
# as weak drivers; one of them holds as much as three buffers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
# at the top, hold repair leaves the input buffers and their pin nets alone,
# so that its cells go behind the buffer (163 fabric inputs met a delay cell
# at the pin or in place of their buffer in layout top-22, which the
# electrical check's port rule counts as logic)
set pin_nets {}
if {$level == "celle_d2d"} {
  set pin_nets [concat [get_nets -of_objects [get_ports -filter "direction == input"]] [get_cells -quiet input*]]
  set_dont_touch $pin_nets
}
repair_timing -hold -hold_margin 10
if {[llength $pin_nets] > 0} {
  unset_dont_touch $pin_nets
}
set_dont_use $dont_use_cells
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
