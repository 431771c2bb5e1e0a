source [file dirname [info script]]/read_design.tcl

read_verilog $::env(NETLIST)
link_design d2d_link
read_sdc $::env(SDC)

# core size from the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # flip-flops count at the size of their scan twins, which they become below
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] whole drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$cell_area / $link_utilization + $macro_area}]
set core_height [expr {sqrt($core_area / $link_aspect)}]

# the east half must hold both line store memories with the scheduler between
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [expr {[$sram_master getWidth] / 1e3}]
set sram_height [expr {[$sram_master getHeight] / 1e3}]
set least_width [expr {4.0 * $sram_width + 40.0}]
if {$core_height * $link_aspect < $least_width} {
  set core_height [expr {$least_width / $link_aspect}]
}
set core_height [expr {ceil($core_height / $row_height / 2.0) * 2.0 * $row_height}]
set core_width [expr {ceil($core_height * $link_aspect / $site_width) * $site_width}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# line store sram placement
# both memories sit on the south edge of the east half with their pin edges
# facing each other, so the egress queue and scheduler lie between them
set srams [lsort [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]]
if {[llength $srams] != 2} {
  error "floorplan: expected two line store memories, found [llength $srams]"
}
set sram_y $margin
set east_x [expr {$margin + $core_width - $sram_width}]
set west_x [expr {$margin + $core_width / 2.0 + 2.0}]
place_macro -macro_name [get_full_name [lindex $srams 0]] -location [list $east_x $sram_y] -orientation R0
place_macro -macro_name [get_full_name [lindex $srams 1]] -location [list $west_x $sram_y] -orientation MY
foreach sram $srams {
  [$block findInst [get_full_name $sram]] setPlacementStatus FIRM
}

# pins
source [file dirname [info script]]/d2d_link_pins.tcl

# rows, taps and grid
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# test clock muxes beside their clock pins
source [file dirname [info script]]/clock_mux_place.tcl
place_clock_mux u_core_clock_mux. core_clk
place_clock_mux u_tx_clock_mux. tx_clk
for {set lane 0} {$lane < 8} {incr lane} {
  place_clock_mux g_lane_clock\[$lane\].u_lane_clock_mux. rx_clk$lane
}

# scan flops
source [file dirname [info script]]/scan_swap.tcl

source [file dirname [info script]]/d2d_link_pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
