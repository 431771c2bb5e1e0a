source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/report.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc $::env(CONSTRAINTS)/${level}_${mode}.sdc

# a missing input fails the check before anything is timed
set inputs [list $netlist $spef $sdc]
if {$level == "celle_d2d"} {
  lappend inputs $::env(LINK_NETLIST) $::env(LINK_SPEF)
}
foreach input $inputs {
  if {![file exists $input] || [file size $input] == 0} {
    say "FAIL input: $input is missing or empty"
    exit 1
  }
}

# an input that the timer refuses fails the check with the timer's reason
proc load {args} {
  if {[catch {uplevel 1 $args} message]} {
    say "FAIL input: [lindex $args 0] [lindex $args end]: [lindex [split $message \n] 0]"
    exit 1
  }
}

foreach lib [corner_libs $corner] {
  load read_liberty $lib
}
if {$level == "celle_d2d"} {
  load read_verilog $::env(LINK_NETLIST)
}
load read_verilog $netlist
load link_design $level

# parasitics ahead of the SDC, so that its port budgets take their reference
# pins from extracted clock arrivals
load read_spef $spef
set partitions {}
if {$level == "celle_d2d"} {
  foreach cell [get_cells -quiet u_link*] {
    if {[get_property $cell ref_name] == "d2d_link"} {
      lappend partitions [get_full_name $cell]
    }
  }
  if {[llength $partitions] != 4} {
    say "FAIL input: [llength $partitions] partition instances in $netlist, 4 expected"
    exit 1
  }
  foreach partition $partitions {
    load read_spef -path $partition $::env(LINK_SPEF)
  }
}

# parasitics that belong to another netlist leave most drivers bare; a few
# outputs without a load are never in the file
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation whole bare]} {
  say "FAIL input: no parasitic annotation report"
  exit 1
}
set nets [llength [get_nets -hierarchical *]]
if {$bare > 0.1 * $nets} {
  say "FAIL input: $bare of $nets nets have no parasitics"
  exit 1
}

# the scan flop's Liberty gives its D pin a setup and hold check with no
# condition beside the two conditioned on !SE, and the timer keeps such
# default arcs by default, so scan_en held at 1 never blocked D; without the
# default arcs the conditions decide, and D is checked only where SE can be 0
set sta_cond_default_arcs_enabled 0

set ::clock_tree_built 1
load read_sdc $sdc
set_propagated_clock [all_clocks]

# partition crossings in the flat design
# the top's SDC leaves every path inside a partition to the partition's own
# SDC, so the partition's clock crossing bounds are applied here under the
# top's clock names; without them the crossings are timed as synchronous paths
if {$level == "celle_d2d" && $mode == "func"} {
  foreach link {0 1 2 3} {
    foreach lane {0 1 2 3 4 5 6 7} {
      set lane_clock [get_clocks phy${link}_rx_clk$lane]
      set_max_delay 480 -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
      set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
      set_max_delay 480 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock
      set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
    }
    set transmit_clock [get_clocks phy${link}_tx_clk]
    set_max_delay 480 -ignore_clock_latency -from [get_clocks core_clk] -to $transmit_clock
    set_false_path -hold -from [get_clocks core_clk] -to $transmit_clock
    set_max_delay 480 -ignore_clock_latency -from $transmit_clock -to [get_clocks core_clk]
    set_false_path -hold -from $transmit_clock -to [get_clocks core_clk]
  }
}
