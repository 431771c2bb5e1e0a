# gatesyn tools/synth.tcl LEVEL [THREADS], from the project's root
set level [lindex $argv 0]
set threads [expr {[llength $argv] > 1 ? [lindex $argv 1] : 8}]
set out build/$level
set partition d2d_link

set_thread_count $threads

# slow corner: RVT first, then LVT and SLVT; macros last, since the first library sets the units
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty {}
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    lappend liberty [lindex [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  lappend liberty $kit/$macro.lib
}
foreach file $liberty {
  read_liberty $file
}

# flops: DFFHQNx* of the first Vt only, each with an SDFHx* twin for the scan swap after the floorplan
set_dont_use {*DFFHQx4* *DFFL* *DHL* *DLL* *SDF*}
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}

# registers keep their names, values and polarity, for the checks against the RTL
set_design_rules -same_polarity -rebuild {parities chains}
set_register_policy keep
set_keep_registers

# sources: the package first; the partition is hardened on its own and stays a box at the top
set sources [list rtl/d2d_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
if {$level eq $partition} {
  read_rtl -top $level {*}$sources
} else {
  read_rtl -top $level -blackbox $partition {*}$sources
}

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# the port budgets count from the registers' mean clock arrival, so clocks stay ideal here; else every output loses the estimated tree
set_clock_latency 0 [all_clocks]

# instantiated clock gates and clock mux cells stay, always-enabled gates too
set gates [concat [get_cells -hierarchical -filter {ref_name =~ ICG*}] [get_cells -hierarchical -filter {ref_name =~ AO22x2_ASAP7_75t_R}] [get_cells -hierarchical -filter {ref_name =~ INVx1_ASAP7_75t_R}]]
if {[llength $gates]} {
  set_dont_touch $gates
}

file mkdir $out/synth_eqcheck/in
synthesize -stages $out/synth_eqcheck/in/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_usage.txt
report_checks -path_count 20 > $out/synth_paths.txt

# cell counts by Vt and kind
set counts [dict create cells 0 RVT 0 LVT 0 SLVT 0 other 0 flops 0 async_flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 partitions 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {$ref eq $partition} {
    dict incr counts partitions
    continue
  }
  if {[string match fake* $ref]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  switch -glob -- $ref {
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
  switch -glob -- $ref {
    DFFASR* { dict incr counts async_flops }
    DFF* { dict incr counts flops }
    ICG* { dict incr counts clock_gates }
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  }
  if {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
}
set report [open $out/synth_cells.txt w]
puts $report "level $level"
dict for {name value} $counts {
  puts $report [format "%-12s %8d" $name $value]
}
set cells [dict get $counts cells]
foreach vt {RVT LVT SLVT} {
  puts $report [format "%-12s %7.1f%%" ${vt}_share [expr {$cells ? 100.0 * [dict get $counts $vt] / $cells : 0.0}]]
}
close $report

set listing [open $out/synth_liberty.txt w]
puts $listing [join $liberty \n]
close $listing

write_netlist $out/synth.v
