source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/report.tcl

# the hand-off views of one level read back, as a user of them would read
# them, with one mode's constraints
set views $::env(HANDOFF_DIR)/$level
set link_views $::env(HANDOFF_DIR)/d2d_link
set mode $::env(MODE)
set source $::env(SDC_SOURCE)
set sdc [expr {$source == "committed" ? "$::env(CONSTRAINTS)/${level}_$mode.sdc" : "$views/${level}_$mode.sdc"}]
set failures 0
proc check {name ok detail} {
  global failures
  if {!$ok} {
    say "FAIL $name: $detail"
    incr failures
  }
}

set files [list $views/$level.lef $views/$level.v $views/${level}_ss.spef $sdc]
foreach corner {ss tt ff} {
  lappend files $views/${level}_$corner.lib
}
foreach file $files {
  if {![file exists $file] || [file size $file] == 0} {
    say "FAIL input: $file is missing or empty"
    exit 1
  }
}

# abstract
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level == "celle_d2d"} {
  read_lef $link_views/d2d_link.lef
}
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master == "NULL"} {
  say "FAIL input: $views/$level.lef holds no macro $level"
  exit 1
}
set lef_pins {}
set supplies 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    incr supplies
  } else {
    lappend lef_pins [$term getName]
  }
}
set lef_pins [lsort $lef_pins]
set micron [[ord::get_db] getDbuPerMicron]
say [format "lef %s: %.3f x %.3f um, class %s, %d signal pins, %d supply pins, %d obstruction shapes" \
  $level [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] \
  [$master getType] [llength $lef_pins] $supplies [llength [$master getObstructions]]]

# timing views
foreach lib [corner_libs SS] {
  read_liberty $lib
}
if {$level == "celle_d2d"} {
  read_liberty $link_views/d2d_link_ss.lib
}
foreach corner {ss tt ff} {
  read_liberty $views/${level}_$corner.lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cell] == 0} {
    say "FAIL input: $views/${level}_$corner.lib holds no cell $level"
    exit 1
  }
  set lib_pins [lsort [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]]
  say [format "liberty %s_%s: cell %s, area %.1f um2, %d pins" $level $corner $level [get_property $cell area] [llength $lib_pins]]
  check "liberty $corner pins" [expr {$lib_pins == $lef_pins}] "pins differ from the abstract's"
}

# netlist and parasitics
read_verilog $views/$level.v
link_design $level
set ports [lsort [lmap port [get_ports *] {get_name $port}]]
set instances [llength [get_cells *]]
say [format "netlist %s: %d ports, %d instances at its top" $level [llength $ports] $instances]
check "netlist ports" [expr {$ports == $lef_pins}] "ports differ from the abstract's pins"

# a driver whose output is left open (an adder's unused carry) has no net to
# annotate, so only drivers of loaded nets count
read_spef $views/${level}_ss.spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation whole bare]} {
  say "FAIL input: no parasitic annotation report"
  exit 1
}
set loaded 0
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $name]]]
  if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
  }
}
set nets [llength [get_nets *]]
say "spef ${level}_ss: $bare drivers unannotated of $nets nets, $loaded of them with a load"
check "spef annotation" [expr {$loaded == 0}] "$loaded loaded nets without parasitics"

# constraints; the log between the two markers holds what the reader said.
# The committed ones are read as the flow reads them, for a comparison
puts "readback: sdc start"
if {$source == "committed"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
}
puts "readback: sdc end"
set clocks [llength [all_clocks]]
with_output_to_variable setup_check {check_setup -verbose}
set warnings [lsearch -all -inline -not [split $setup_check "\n"] {}]
set setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
set hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
say [format "sdc %s %s: %d clocks, %d lines from check_setup" $source [file tail $sdc] $clocks [llength $warnings]]
say "slack $level $mode: worst setup $setup ps, worst hold $hold ps at SS"
foreach line [lsearch -all -inline $warnings {*Warning*}] {
  say "  [string range [string trim $line] 0 159]"
}
check "sdc clocks" [expr {$clocks > 0}] "no clock defined"

say "readback $level $mode $source: $failures failed"
exit [expr {$failures > 0}]
