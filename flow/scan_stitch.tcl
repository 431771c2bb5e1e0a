# chains are stitched by location, one clock domain a chain, at most
# scan_chain_limit flip-flops each, using every scan port of the level
set block [ord::get_db_block]
set scan_chain_limit 1000

source [file dirname [info script]]/clock_root.tcl

# scan flip-flops by clock domain
array unset domain_flops
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lappend domain_flops($root) $inst
}

# free scan ports in index order; ports already wired to a partition's
# chains pass straight through and are left alone
proc free_scan_input {bterm} {
  set net [$bterm getNet]
  return [expr {$net == "NULL" || [llength [$net getITerms]] == 0}]
}
proc constant_driver {net} {
  # a tie cell, or a port buffer behind one
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      return 1
    }
    if {[regexp {^(HB|BUF)} $master]} {
      set input [[$inst findITerm A] getNet]
      return [expr {$input != "NULL" && [constant_driver $input]}]
    }
    return 0
  }
  return 1
}
proc free_scan_output {bterm} {
  set net [$bterm getNet]
  return [expr {$net == "NULL" || [constant_driver $net]}]
}
proc remove_unloaded {net} {
  # takes away a port buffer or tie cell that drives nothing any more
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    set input {}
    if {[regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    if {$input != {} && $input != "NULL"} {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_in\[([0-9]+)\]$} $name whole index] && [free_scan_input $bterm]} {
    lappend scan_inputs [list $index $bterm]
  }
  if {[regexp {^scan_out\[([0-9]+)\]$} $name whole index] && [free_scan_output $bterm]} {
    lappend scan_outputs [list $index $bterm]
  }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
set scan_outputs [lsort -integer -index 0 $scan_outputs]
set port_count [llength $scan_inputs]
if {$port_count != [llength $scan_outputs]} {
  error "scan stitch: [llength $scan_inputs] scan inputs against [llength $scan_outputs] scan outputs"
}

# chains per domain: what the limit needs, then the spare ports to the largest domains
set domains [lsort [array names domain_flops]]
set needed 0
foreach domain $domains {
  set count [llength $domain_flops($domain)]
  set chains($domain) [expr {($count + $scan_chain_limit - 1) / $scan_chain_limit}]
  incr needed $chains($domain)
}
if {$needed > $port_count} {
  error "scan stitch: $needed chains needed, $port_count scan ports"
}
for {set spare [expr {$port_count - $needed}]} {$spare > 0} {incr spare -1} {
  set widest ""
  set widest_length 0
  foreach domain $domains {
    set length [expr {double([llength $domain_flops($domain)]) / $chains($domain)}]
    if {$length > $widest_length} {
      set widest $domain
      set widest_length $length
    }
  }
  incr chains($widest)
}

# serpentine order over bands of the core
proc by_location {a b} {
  set band_a [expr {int([lindex [$a getLocation] 1] / 10000)}]
  set band_b [expr {int([lindex [$b getLocation] 1] / 10000)}]
  if {$band_a != $band_b} {
    return [expr {$band_a - $band_b}]
  }
  set x_a [lindex [$a getLocation] 0]
  set x_b [lindex [$b getLocation] 0]
  if {$band_a % 2} {
    return [expr {$x_b - $x_a}]
  }
  return [expr {$x_a - $x_b}]
}

# at the top, neighbours in a chain share a clock gate where they can: the
# tree leaves up to 90 ps between gated branches there, and chains that
# crossed them at every step took over 6,000 hold cells in mode shift (run
# top-9); the gates' groups follow each other in serpentine order of their
# centres
proc band_key {x y} {
  set band [expr {int($y / 10000)}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}
proc by_key {a b} {
  foreach part_a [lindex $a 0] part_b [lindex $b 0] {
    if {$part_a != $part_b} {
      return [expr {$part_a < $part_b ? -1 : 1}]
    }
  }
  return 0
}
proc gate_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend keyed [list [band_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [lsort -command by_location $members]]
  }
  set ordered {}
  foreach entry [lsort -command by_key $keyed] {
    lappend ordered {*}[lindex $entry 1]
  }
  return $ordered
}

# the partition's scan outputs drive the top's wires to its scan_out pins,
# up to 650 ps of slew behind the small buffer (run top-11), and repair may
# not touch them there
set output_buffer_cell [expr {$level == "d2d_link" ? "BUFx6f_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]

set report [open $build_dir/scan_chains.txt w]
set chain 0
set scan_links 0
foreach domain $domains {
  if {$level == "celle_d2d"} {
    set flops [gate_order $domain_flops($domain)]
  } else {
    set flops [lsort -command by_location $domain_flops($domain)]
  }
  set count [llength $flops]
  set per_chain [expr {($count + $chains($domain) - 1) / $chains($domain)}]
  for {set part 0} {$part < $chains($domain)} {incr part} {
    set members [lrange $flops [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    if {[llength $members] == 0} {
      continue
    }

    # a chain never ends on the first stage of a synchroniser
    # (the last member that is not one moves to the end, since two first
    # stages can stand next to each other in location order)
    if {[regexp {stage1} [[lindex $members end] getName]]} {
      for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
        if {![regexp {stage1} [[lindex $members $i] getName]]} {
          break
        }
      }
      if {$i >= 0} {
        set tail_flop [lindex $members $i]
        set members [lreplace $members $i $i]
        lappend members $tail_flop
      }
    }

    set input_bterm [lindex [lindex $scan_inputs $chain] 1]
    set output_bterm [lindex [lindex $scan_outputs $chain] 1]
    set port_net [$input_bterm getNet]
    if {$port_net == "NULL"} {
      set port_net [odb::dbNet_create $block [$input_bterm getName]]
      $input_bterm connect $port_net
    }

    # the scan input reaches its first flip-flop through a port buffer
    set previous [odb::dbNet_create $block scan_in_net_$chain]
    set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$chain]
    [$input_buffer findITerm A] connect $port_net
    [$input_buffer findITerm Y] connect $previous
    if {$level == "d2d_link"} {
      $input_buffer setDoNotTouch 1
    }
    puts $report "chain $chain [$input_bterm getName] [$output_bterm getName] $domain [llength $members]"
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block scan_link_[incr scan_links]]
        [$flop findITerm QN] connect $previous
      }
      puts $report "  [$flop getName]"
    }

    # the scan output leaves its tie cell for the last flip-flop, through a
    # port buffer of its own; new nets get plain names, since a name such as
    # scan_out[0]_port reads back from the parasitics as a bus bit and was
    # left without them
    set old_net [$output_bterm getNet]
    $output_bterm disconnect
    set port_net [odb::dbNet_create $block scan_port_$chain]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $output_buffer_cell] scan_port_buffer_$chain]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
    $output_bterm connect $port_net
    if {$level == "d2d_link"} {
      $port_buffer setDoNotTouch 1
    }
    if {$old_net != "NULL"} {
      remove_unloaded $old_net
    }
    incr chain
  }
}
close $report
puts "scan stitch: $chain chains over [llength $domains] clock domains"
