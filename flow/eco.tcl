source [file dirname [info script]]/read_design.tcl

read_db $build_dir/route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/scenes.tcl
load_scenes {func_slow func_fast shift_slow shift_fast}
propagate_clocks
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads
set top_layer [expr {$level == "d2d_link" ? $link_top_layer : $top_top_layer}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
read_spef $build_dir/route.spef

# hold repair before the route pads some port paths further than the
# extracted layout needs, and they then miss setup; on each such path the
# hold buffers with the most delay go while the fast-corner hold slack
# through them stays over their own delay and a margin
set hold_margin 15.0
set block [ord::get_db_block]
set removed {}
set removed_fast {}
set paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
puts "eco: [llength $paths] endpoints miss setup"
foreach path $paths {
  set need [expr {-[get_property $path slack] + 5.0}]
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    if { ![string match hold* [get_name $inst]] || [get_property $pin direction] != "output"} {
      continue
    }
    set input [get_pins [get_name $inst]/A]
    set slow [expr {[get_property $pin arrival_max] - [get_property $input arrival_max]}]
    set fast [expr {[get_property $pin arrival_min] - [get_property $input arrival_min]}]
    lappend candidates [list [get_name $inst] $slow $fast [get_property $pin slack_min]]
  }
  set taken_fast 0.0
  set gained 0.0
  foreach name [dict keys $removed_fast] {
    foreach candidate $candidates {
      if {[lindex $candidate 0] == $name} {
        set taken_fast [expr {$taken_fast + [lindex $candidate 2]}]
        set gained [expr {$gained + [lindex $candidate 1]}]
      }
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
}
puts "eco: [llength $removed] hold buffers to remove"

# the nets around each buffer lose their wires and are routed again
if {[llength $removed] > 0} {
  set touched {}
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
  remove_buffers [get_cells $removed]
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -guide_file $build_dir/eco.guide
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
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

write_db $build_dir/eco.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/eco_hold.rpt
source [file dirname [info script]]/summary.tcl
set summary [open $build_dir/reports/eco_summary.txt w]
write_summary $summary
close $summary
