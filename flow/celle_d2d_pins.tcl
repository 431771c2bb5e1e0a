set pin_layer M5

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# the partition's port holds its own wiring of the net in the edge band as
# well, so a pin's place is taken from its shape on the pin layer at the
# partition's north edge, not from the whole port
proc edge_pin_x {iterm layer} {
  set inst [$iterm getInst]
  set edge [[$inst getBBox] yMax]
  set transform [$inst getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] != $layer} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      if {[$rect yMax] == $edge} {
        return [expr {([$rect xMin] + [$rect xMax]) / 2000.0}]
      }
    }
  }
  error "pins: [$inst getName]/[[$iterm getMTerm] getName] has no $layer shape on the partition's north edge"
}

# PHY pins straight above the partition pin they feed, on the same layer
set placed 0
for {set link 0} {$link < 4} {incr link} {
  set inst [$block findInst [get_full_name [get_cells u_link$link]]]
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      continue
    }
    set port_name [[lindex $ports 0] getName]
    if {![string match phy* $port_name]} {
      continue
    }
    set x [edge_pin_x $iterm $pin_layer]
    place_pin -pin_name $port_name -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
    incr placed
  }
}
puts "pins: $placed PHY pins placed above their partition pins"

# clock and reset at the west end of the south edge, register port on the west edge
place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$core_low + 2.0}]] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M4 -location [list 0 [expr {$core_low + 3.0}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names cfg_*] -region left:[expr {$core_low + 5.0}]-[expr {$link_y - 1.0}]

# fabric ports at the centre of the south edge
set names [concat [port_names req_*] [port_names rsp_*] [port_names fence_*]]
set_io_pin_constraint -pin_names $names -region bottom:[expr {$centre - 105.0}]-[expr {$centre + 105.0}]

# test ports on the east edge
set names [concat [port_names scan_*] [list test_mode]]
set_io_pin_constraint -pin_names $names -region right:[expr {$core_low + 2.0}]-[expr {$link_y - 2.0}]

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
