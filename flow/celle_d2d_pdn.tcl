add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip: M1 and M2 rails, M5 and M6 straps; M7 straps over the whole die, where the
# compute die's grid lands. The feed points stand 40 um apart, and with straps
# of 0.12 um on M5, 0.288 um on M6 and 0.544 um on M7 the counter memories and
# the logic beside them dropped 5.6% (run top-14); the widths below were sized
# by the layout tool's own drop analysis of the routed layout, and the memories get
# M5 straps of their own, so that each of their M4 supply rails has about eight vias
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid top_grid -layer M6 -width 0.576 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.128 -pitch 2.16 -offset 2.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions join on their M6 supply pins from the M7 straps
define_pdn_grid -name link_grid -voltage_domains CORE -macro -cells d2d_link -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid link_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# counter memories take their M4 supply from M5 straps of their own, which
# join the strip's M6 straps
define_pdn_grid -name counter_grid -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid counter_grid -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid counter_grid -layers {M4 M5}
add_pdn_connect -grid counter_grid -layers {M5 M6}

pdngen

# where an M7 strap meets the end of an M6 strap beside a partition, the
# generator lays a narrow via array inside the full one, and the two break cut
# spacing on V6; the inner arrays add nothing and are removed
proc via_bottom_layer {box} {
  set via [$box getTechVia]
  if {$via == "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}
set removed 0
set cell 2000
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    # arrays bucketed by the grid cells they touch, so each is compared only
    # with its neighbours
    set buckets [dict create]
    set upper {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [via_bottom_layer $box] != "M6"} {
        continue
      }
      lappend upper $box
      for {set i [expr {[$box xMin] / $cell}]} {$i <= [$box xMax] / $cell} {incr i} {
        for {set j [expr {[$box yMin] / $cell}]} {$j <= [$box yMax] / $cell} {incr j} {
          dict lappend buckets "$i $j" $box
        }
      }
    }
    set inner {}
    foreach a $upper {
      set key "[expr {[$a xMin] / $cell}] [expr {[$a yMin] / $cell}]"
      foreach b [dict get $buckets $key] {
        if {$a != $b && [$a xMin] >= [$b xMin] && [$a xMax] <= [$b xMax] && [$a yMin] >= [$b yMin] && [$a yMax] <= [$b yMax]
            && !([$a xMin] == [$b xMin] && [$a xMax] == [$b xMax] && [$a yMin] == [$b yMin] && [$a yMax] == [$b yMax] && $a > $b)} {
          lappend inner $a
          break
        }
      }
    }
    foreach box $inner {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "pdn: removed $removed nested V6 via arrays"
