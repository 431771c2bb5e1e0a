source [file dirname [info script]]/read_design.tcl

# two rounds: the first repairs the routed layout from its probes, the
# second the first's result from its own probes. Hold buffers that the first
# takes out for setup can leave other endpoints short of hold (18 fabric
# inputs and u_error_queue.read_pointer, at most 4.5 ps, layout top-35), so
# the second round only adds delay cells and mends slew.
set round $::env(ECO_ROUND)
if {$round == 1} {
  set input_db route.odb
  set input_spef route.spef
  set probe_name probe
  set stage_output eco1
} elseif {$round == 2} {
  set input_db eco1.odb
  set input_spef eco1.spef
  set probe_name eco1_probe
  set stage_output eco
} else {
  error "eco: round '$round' is not 1 or 2"
}
read_db $build_dir/$input_db
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
load_scenes {func_slow func_fast shift_slow shift_fast}
propagate_clocks
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads
set top_layer [expr {$level == "d2d_link" ? $link_top_layer : $top_top_layer}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
read_spef $build_dir/$input_spef

# hold repair before the route pads some port paths further than the
# extracted layout needs, and they then miss setup; on each such path the
# hold buffers with the most delay go while the fast-corner hold slack
# through them stays over their own delay and a margin. The figures come
# from the probes, which time one corner and mode a session as sign-off does;
# endpoints that the probes find short of hold get delay cells in front.
set setup_target $::env(SETUP_TARGET)
set hold_target $::env(HOLD_TARGET)
set hold_margin 5.0
set block [ord::get_db_block]
set setup_paths {}
set fast_delay [dict create]
set fast_slack [dict create]
set hold_misses [dict create]
set slew_drivers [dict create]
foreach probe_mode {func shift} {
  foreach probe_corner {SS FF} {
    set file [open $build_dir/reports/${probe_name}_${probe_mode}_$probe_corner.txt r]
    foreach line [split [read $file] "\n"] {
      switch -- [lindex $line 0] {
        setup {
          lappend setup_paths [lrange $line 1 end]
        }
        buffer {
          lassign [lrange $line 1 end] name delay slack
          if {![dict exists $fast_slack $name] || $slack < [dict get $fast_slack $name]} {
            dict set fast_slack $name $slack
          }
          if {![dict exists $fast_delay $name] || $delay > [dict get $fast_delay $name]} {
            dict set fast_delay $name $delay
          }
        }
        hold {
          lassign [lrange $line 1 end] pin slack
          if {![dict exists $hold_misses $pin] || $slack < [dict get $hold_misses $pin]} {
            dict set hold_misses $pin $slack
          }
        }
        slew {
          lassign [lrange $line 1 end] name slew
          if {![dict exists $slew_drivers $name] || $slew > [dict get $slew_drivers $name]} {
            dict set slew_drivers $name $slew
          }
        }
        "" {}
        default {
          error "eco: unread line in the $probe_mode $probe_corner probe: $line"
        }
      }
    }
    close $file
  }
}
puts "eco: [llength $setup_paths] paths short of setup by the probes, [dict size $hold_misses] short of hold"

set removed {}
set removed_fast [dict create]
set setup_pins {}
foreach entry $setup_paths {
  set buffers [lassign $entry endpoint slack]
  lappend setup_pins $endpoint
  if {$round == 2} {
    continue
  }
  set need [expr {$setup_target - $slack}]
  set candidates {}
  foreach {name slow} $buffers {
    if {[dict exists $fast_slack $name]} {
      lappend candidates [list $name $slow [dict get $fast_delay $name] [dict get $fast_slack $name]]
    }
  }
  set taken_fast 0.0
  set gained 0.0
  foreach candidate $candidates {
    if {[dict exists $removed_fast [lindex $candidate 0]]} {
      set taken_fast [expr {$taken_fast + [lindex $candidate 2]}]
      set gained [expr {$gained + [lindex $candidate 1]}]
    }
  }
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name slow fast hold
    if {$gained >= $need} {
      break
    }
    if {[dict exists $removed_fast $name] || $hold - $taken_fast < $fast + $hold_margin} {
      continue
    }
    dict set removed_fast $name $fast
    lappend removed $name
    set taken_fast [expr {$taken_fast + $fast}]
    set gained [expr {$gained + $slow}]
  }
  puts "eco: $endpoint at [format %.1f $slack] ps, [format %.1f $gained] ps from hold buffers"
}
puts "eco: [llength $removed] hold buffers to remove"

# delay cells for the hold misses, one for each 10 ps short, unless the
# endpoint is short of setup as well
set delay_cell HB1xp67_ASAP7_75t_R
set inserted {}
set touched {}
dict for {pin slack} $hold_misses {
  if {$pin in $setup_pins} {
    puts "eco: $pin short of hold ([format %.1f $slack] ps) and of setup, left"
    continue
  }
  set count [expr {int(ceil(($hold_target - $slack) / 10.0))}]
  set load [get_pins -quiet $pin]
  # an output port: the cells go before its kept output buffer
  set port [get_ports -quiet $pin]
  if {[llength $load] == 0 && [llength $port] == 1 && [get_property $port direction] == "output"} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set load [get_pins -quiet [get_name [get_property $driver instance]]/A]
    }
  }
  if {[llength $load] != 1} {
    error "eco: the probe's endpoint $pin matches [llength $load] pins"
  }
  set net [get_nets -of_objects $load]
  lappend touched [get_full_name $net]
  set box [[sta::sta_to_db_inst [get_property $load instance]] getBBox]
  set x [expr {[$box xMin] / 1000.0}]
  set y [expr {[$box yMin] / 1000.0}]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -load_pins [list $load] -buffer_cell $delay_cell -location [list $x $y] \
      -buffer_name eco_hold -net_name eco_hold]
    lappend inserted [get_name $buffer]
    lappend touched [get_full_name [get_nets -of_objects [get_pins [get_name $buffer]/Y]]]
  }
  puts "eco: $pin at [format %.1f $slack] ps takes $count delay cells"
}
puts "eco: [llength $inserted] delay cells inserted"

# scan inputs of the top: the tree step brings the partitions' shift clock
# level with the top's at SS, but the block's one port window still left
# hold at the chain heads 37.7 ps short at SS and 90.7 ps at FF in the flat
# check (layout top-29), where the mean clock arrival counts the partitions'
# registers too; four delay cells before each scan input's chain head
# cover that (two left -13.6 ps at FF, layout top-33; three left -18.4 ps at
# FF once the partitions' shift clock took its lead into account, layout
# top-39), with nine of the ten nanoseconds of the shift period to spare
if {$level == "celle_d2d" && $round == 1} {
  set scan_delays 0
  foreach port [get_ports scan_in*] {
    set first [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $first] != 1 || ![string match BUF* [get_property [get_property $first instance] ref_name]]} {
      error "eco: [get_name $port] does not reach one buffer first"
    }
    # the cells stand at the chain head, so that the first buffer still
    # drives the long wire (placed behind it, they drove it to 702 ps at a
    # partition's scan_in pin, layout top-31)
    set net [get_nets -of_objects [get_pins [get_name [get_property $first instance]]/Y]]
    set head [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $head] != 1} {
      error "eco: [get_name $port] reaches [llength $head] chain heads"
    }
    set head_box [[sta::sta_to_db_pin $head] getBBox]
    set x [expr {([$head_box xMin] + [$head_box xMax]) / 2000.0}]
    set y [expr {([$head_box yMin] + [$head_box yMax]) / 2000.0}]
    lappend touched [get_full_name $net]
    for {set i 0} {$i < 4} {incr i} {
      set cell [insert_buffer -load_pins [list $head] -buffer_cell HB4xp67_ASAP7_75t_R -location [list $x $y] \
        -buffer_name eco_scan_delay -net_name eco_scan_delay]
      lappend inserted [get_name $cell]
      lappend touched [get_full_name [get_nets -of_objects [get_pins [get_name $cell]/Y]]]
      incr scan_delays
    }
    # a partition's scan input has some 30 fF behind it, over the delay
    # cell's limit of 23 fF, so a buffer drives it
    if {[[[[sta::sta_to_db_pin $head] getInst] getMaster] isBlock]} {
      set cell [insert_buffer -load_pins [list $head] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
        -buffer_name eco_scan_drive -net_name eco_scan_drive]
      lappend inserted [get_name $cell]
      lappend touched [get_full_name [get_nets -of_objects [get_pins [get_name $cell]/Y]]]
    }
  }
  puts "eco: $scan_delays delay cells behind the scan inputs"

  # and the partitions' chain outputs reached their scan outputs 24.9 ps
  # early at FF (layout top-30): one delay cell before each such port's
  # output buffer, behind the kept buffer at the partition's pin
  set exit_delays 0
  foreach port [get_ports scan_out*] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco: [get_name $port] has no single driver"
    }
    set buffer [get_property $driver instance]
    set input [get_pins [get_name $buffer]/A]
    set source [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $source] != 1 || ![string match scan_exit* [get_name [get_property $source instance]]]} {
      continue
    }
    set buffer_inst [sta::sta_to_db_inst $buffer]
    set buffer_kept [$buffer_inst isDoNotTouch]
    $buffer_inst setDoNotTouch 0
    lappend touched [get_full_name [get_nets -of_objects $input]]
    set cell [insert_buffer -load_pins [list $input] -buffer_cell HB4xp67_ASAP7_75t_R -buffer_name eco_scan_delay -net_name eco_scan_delay]
    $buffer_inst setDoNotTouch $buffer_kept
    lappend inserted [get_name $cell]
    lappend touched [get_full_name [get_nets -of_objects [get_pins [get_name $cell]/Y]]]
    incr exit_delays
  }
  puts "eco: $exit_delays delay cells before the partitions' scan outputs"
}

# drivers of nets near the slew limit take the same function at about three
# times the drive, and delay cells there become buffers; a strong driver on a
# long two-pin wire gets a repeater instead (BUFx16f drivers of 160 um wires
# along the partitions' edge reached 356 ps, layout top-21); kept buffers keep
# their cell, which the swap below may change to super-low-Vt, and clock
# buffers and other cells are only reported
set drive_steps {
  INV {1 2 3 4 5 6 8 11 13}
  BUF {2 3 4 5 6f 8 10 12 16f 24}
}
set resized {}
dict for {name slew} $slew_drivers {
  # a partition's output pin on a long wire: a buffer beside the pin takes
  # the wire, since the partition's own output driver cannot change (376.0 ps
  # at u_link3's pin in the probes, 334.2 ps at sign-off, layout top-40)
  if {[regexp {^(u_link\d)/(.+)$} $name whole part_name pin_name]} {
    set part [$block findInst $part_name]
    set iterm [expr {$part == "NULL" ? "NULL" : [$part findITerm $pin_name]}]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      error "eco: the probe's partition pin $name is not connected"
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    lappend touched [$net getName]
    set repeater [insert_buffer -net [get_nets -quiet [$net getName]] -buffer_cell BUFx8_ASAP7_75t_R -location [list $x $y] \
      -buffer_name eco_pin_drive -net_name eco_pin_drive]
    lappend inserted [get_name $repeater]
    lappend touched [get_full_name [get_nets -of_objects [get_pins [get_name $repeater]/Y]]]
    puts "eco: $name at [format %.1f $slew] ps gets a buffer beside the pin"
    continue
  }
  set inst [$block findInst $name]
  set master [expr {$inst == "NULL" ? "" : [[$inst getMaster] getName]}]
  set original $master
  # a scan flop of the top that drives a far load gets a buffer beside it for
  # its loads over 10 um away, so that the next flop's scan input keeps its
  # short wire and its hold (SDFHx1 drivers of 34 um wires reached 346 ps at
  # sign-off, layout top-48)
  if {$level == "celle_d2d" && $inst != "NULL" && $name ni $removed && [regexp {^SDFHx\d+_ASAP7_75t_(R|L|SL)$} $master whole vt]} {
    set net [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] flop_x flop_y
    set far {}
    foreach pin [get_pins -of_objects [get_nets -quiet [$net getName]]] {
      if {[get_property $pin direction] != "input"} {
        continue
      }
      lassign [[sta::sta_to_db_inst [get_property $pin instance]] getLocation] load_x load_y
      if {abs($load_x - $flop_x) + abs($load_y - $flop_y) > 10000} {
        lappend far $pin
      }
    }
    if {[llength $far] == 0 || [llength [$net getBTerms]] > 0} {
      puts "eco: slew [format %.1f $slew] ps on the net of $name ($original), no far load, left"
      continue
    }
    lappend touched [$net getName]
    set drive [insert_buffer -load_pins $far -buffer_cell BUFx6f_ASAP7_75t_$vt \
      -location [list [expr {$flop_x / 1000.0}] [expr {$flop_y / 1000.0}]] -buffer_name eco_register_drive -net_name eco_register_drive]
    lappend inserted [get_name $drive]
    lappend touched [get_full_name [get_nets -of_objects [get_pins [get_name $drive]/Y]]]
    puts "eco: $name ($original) at [format %.1f $slew] ps gets a buffer beside it for [llength $far] far loads"
    continue
  }
  # a delay cell that drives a long wire becomes a buffer
  if {[regexp {^HB\dxp67_ASAP7_75t_(R|L|SL)$} $master whole vt]} {
    set master BUFx1_ASAP7_75t_$vt
  }
  set kept [expr {$inst != "NULL" && [$inst isDoNotTouch]}]
  if {$inst == "NULL" || $name in $removed || [string match clkbuf* $name] \
      || ![regexp {^(INV|BUF)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master whole kind size vt]} {
    puts "eco: slew [format %.1f $slew] ps on the net of $name ($original), left"
    continue
  }
  set stronger ""
  foreach step [dict get $drive_steps $kind] {
    if {[string trimright $step f] >= 3 * $size} {
      set stronger [[ord::get_db] findMaster ${kind}x${step}_ASAP7_75t_$vt]
      break
    }
  }
  # a stronger hold buffer is faster, so it needs the fast-corner slack
  if {!$kept && [string match hold* $name] && (![dict exists $fast_slack $name] || [dict get $fast_slack $name] < 20.0)} {
    puts "eco: slew [format %.1f $slew] ps on the net of hold buffer $name, too little hold slack to resize"
    continue
  }
  # a strong driver on a long two-pin wire gets a repeater halfway to its load
  set output [$inst findITerm Y]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm != $output} {
      lappend loads $iterm
    }
  }
  # a kept buffer at a partition's scan output stays as it is, and a wire of
  # 40 um on M2 behind it reached 381 ps at sign-off (layout top-26): a
  # repeater halfway serves there too
  if {($kept || $stronger == "" || $stronger == "NULL" || $size >= 12) && [llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
    set from [$inst getBBox]
    set to [[lindex $loads 0] getBBox]
    set x [expr {([$from xMin] + [$to xMin]) / 2000.0}]
    set y [expr {([$from yMin] + [$to yMin]) / 2000.0}]
    lappend touched [$net getName]
    # a kept buffer is freed for the insertion alone, since the repair
    # refuses to buffer after a cell under dont_touch
    if {$kept} {
      $inst setDoNotTouch 0
    }
    set repeater [insert_buffer -net [get_nets -quiet [$net getName]] -buffer_cell $master -location [list $x $y] \
      -buffer_name eco_repeater -net_name eco_repeater]
    if {$kept} {
      $inst setDoNotTouch 1
    }
    lappend inserted [get_name $repeater]
    lappend touched [get_full_name [get_nets -of_objects [get_pins [get_name $repeater]/Y]]]
    puts "eco: $name ($original) at [format %.1f $slew] ps gets a repeater halfway"
    continue
  }
  if {$kept} {
    puts "eco: slew [format %.1f $slew] ps on the net of $name ($original), kept, left"
    continue
  }
  if {$stronger == "" || $stronger == "NULL"} {
    puts "eco: slew [format %.1f $slew] ps on the net of $name ($original), no stronger cell"
    continue
  }
  $inst swapMaster $stronger
  lappend resized $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
  puts "eco: $name ($original) at [format %.1f $slew] ps takes [$stronger getName]"
}
puts "eco: [llength $resized] drivers resized for slew"

# the nets around each changed cell lose their wires and are routed again;
# only the new and resized cells move in legalisation
set moved [concat $inserted $resized]
if {[llength $removed] > 0 || [llength $moved] > 0} {
  foreach name $removed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] == "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }
  global_route -start_incremental
  if {[llength $removed] > 0} {
    remove_buffers [get_cells $removed]
  }
  if {[llength $moved] > 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $moved [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -guide_file $build_dir/$stage_output.guide
  detailed_route -output_drc $build_dir/reports/${stage_output}_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
  filler_placement {DECAP* FILLER*}
  global_connect
  check_placement
}

# kept port buffers that drive their port wires past the slew limit take the
# super-low-Vt cell of the same size, which needs no new wiring (two scan
# output buffers of the partition were at 386 ps against 320 in run link-8)
set slew_limit 300.0
set swapped 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || ![regexp {^(BUF[^_]+)_ASAP7_75t_R$} [[$inst getMaster] getName] whole base]} {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/Y] slew_max]
  if {[dict exists $slew_drivers [$inst getName]]} {
    set slew [expr {max($slew, [dict get $slew_drivers [$inst getName]])}]
  }
  if {$slew > $slew_limit} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    $inst setDoNotTouch 1
    set after [get_property [get_pins [$inst getName]/Y] slew_max]
    puts "eco: [$inst getName] at [format %.1f $slew] ps takes ${base}_ASAP7_75t_SL, [format %.1f $after] ps"
    incr swapped
  }
}
puts "eco: $swapped kept port buffers swapped"

write_db $build_dir/$stage_output.odb
if {$round == 2} {
  write_def $build_dir/final.def
  write_verilog $build_dir/final.v
}

source [file dirname [info script]]/extraction.tcl
set_cut_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/[expr {$round == 2 ? "final" : $stage_output}].spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/${stage_output}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/${stage_output}_hold.rpt
source [file dirname [info script]]/summary.tcl
set summary [open $build_dir/reports/${stage_output}_summary.txt w]
write_summary $summary
close $summary
