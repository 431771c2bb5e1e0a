source [file dirname [info script]]/read_design.tcl

# one corner and one mode in the session, as sign-off times them: with both
# corners loaded, the port budgets' mean clock arrival is one register for
# both, and the fabric inputs of run top-14 read 30 ps less hold slack at FF
# than sign-off gave them
# the routed layout, the first repair round's result, or the final layout
switch -- $::env(PROBE_STAGE) {
  route {
    set database route.odb
    set parasitics route.spef
    set prefix probe
  }
  eco1 {
    set database eco1.odb
    set parasitics eco1.spef
    set prefix eco1_probe
  }
  final {
    set database eco.odb
    set parasitics final.spef
    set prefix final_probe
  }
  default {
    error "probe: stage '$::env(PROBE_STAGE)' is not route, eco1 or final"
  }
}
read_db $build_dir/$database
set_thread_count $threads
read_spef $build_dir/$parasitics
set ::clock_tree_built 1
set mode $::env(PROBE_MODE)
read_sdc [expr {$mode == "func" ? $::env(SDC) : $::env(SHIFT_SDC)}]
set_propagated_clock [all_clocks]

set corner $::env(LIB_CORNERS)
set name ${prefix}_${mode}_$corner
set probe [open $build_dir/reports/$name.txt w]
report_checks -path_delay [expr {$corner == "SS" ? "max" : "min"}] -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded > $build_dir/reports/${name}_paths.rpt

# slow corner: paths short of the setup target, up to 20 an endpoint, with the
# hold buffers on each and each buffer's delay there (with the worst path
# alone, the next path into u_error_queue.read_pointer missed by 12.8 ps
# after the repair, layout top-22)
if {$corner == "SS"} {
  set paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max $::env(SETUP_TARGET)]
  foreach path $paths {
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] != "output"} {
        continue
      }
      set inst [get_property $pin instance]
      if {![string match hold* [get_name $inst]]} {
        continue
      }
      set input [get_pins [get_name $inst]/A]
      lappend buffers [get_name $inst] [format %.2f [expr {[get_property $pin arrival_max] - [get_property $input arrival_max]}]]
    }
    puts $probe [list setup [get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]] {*}$buffers]
  }
}

# slow corner: drivers of nets whose slew reaches the level's target,
# with the worst slew on the net (the routed test_mode net of the partition
# reached 424 ps against 320 in run link-9, on a resized inverter)
if {$corner == "SS"} {
  # nets under case analysis are judged too, as sign-off does (the partition's
  # test_mode net reached 381 ps in layout link-10 unseen here)
  foreach port [all_inputs] {
    catch {unset_case_analysis $port}
  }
  set_max_transition $::env(SLEW_TARGET) [current_design]
  set drivers [dict create]
  with_output_to_variable report {report_check_types -max_slew -violators -no_line_splits}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line whole name slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "probe: slew report names $name, which matches no single pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_name [expr {[llength $driver] == 1 ? [get_name [get_property $driver instance]] : "port"}]
    # a partition's output pin is named itself, since the partition drives many nets
    if {[llength $driver] == 1 && [get_property [get_property $driver instance] ref_name] == "d2d_link"} {
      set driver_name [get_full_name $driver]
    }
    if {![dict exists $drivers $driver_name] || $slew > [dict get $drivers $driver_name]} {
      dict set drivers $driver_name $slew
    }
  }
  dict for {name slew} $drivers {
    puts $probe [list slew $name $slew]
  }
}

# fast corner: each hold buffer's delay and the hold slack through it
if {$corner == "FF"} {
  foreach inst [get_cells hold*] {
    set output [get_pins [get_name $inst]/Y]
    set input [get_pins [get_name $inst]/A]
    # a buffer on no timed path has no arrival, and is left alone
    set slack [get_property $output slack_min]
    if {[catch {expr {[get_property $output arrival_min] - [get_property $input arrival_min]}} delay] || $slack > 1e6} {
      continue
    }
    puts $probe [list buffer [get_name $inst] [format %.2f $delay] [format %.2f $slack]]
  }
}

# endpoints short of the hold target. Sign-off checks hold at SS too, where
# an output port was 4.3 ps short in mode shift while FF held it (flat check
# of layout top-36), so the slow sessions add data pins and ports. Their
# clock gating checks on the test muxes and the reset synchronisers' removal
# checks in mode shift read down to -4.8 ns, where neither sign-off nor the
# flat check found a miss (layout link-11), and they are left to FF.
set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $::env(HOLD_TARGET)]
foreach path $paths {
  set endpoint [get_property $path endpoint]
  if {$corner == "SS" && ![get_property $endpoint is_port]} {
    set cell_pin [get_property $endpoint liberty_port]
    if {$cell_pin == "" || [lsearch -exact {D SI SE} [get_name $cell_pin]] < 0} {
      continue
    }
  }
  puts $probe [list hold [get_full_name $endpoint] [format %.2f [get_property $path slack]]]
}
close $probe
