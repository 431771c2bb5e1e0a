source [file dirname [info script]]/read_design.tcl

read_verilog $::env(NETLIST)
link_design celle_d2d
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]

# partition size from its abstract
set link_master [$db findMaster d2d_link]
if {$link_master == "NULL"} {
  error "floorplan: no d2d_link abstract"
}
set link_width [expr {[$link_master getWidth] / 1e3}]
set link_height [expr {[$link_master getHeight] / 1e3}]

# die: the four partitions in a row on the north edge with channels between,
# and the top logic in a strip below them; positions are whole sites, and the
# channel is the widest whole number of sites within its limit
set link_sites [expr {int(ceil($link_width / $site_width - 1e-6))}]
set channel_sites [expr {int(floor($channel_width / $site_width + 1e-6))}]
set margin_sites 24

# the partition pins sit on its own M5 tracks, so each partition must start
# on a whole number of M5 pitches as well as sites (8 sites, 0.432 um); the
# channel gives up the sites that keep every origin on that grid
set link_pin_pitch 0.048
set site_nm [expr {round($site_width * 1000)}]
set pitch_nm [expr {round($link_pin_pitch * 1000)}]
set divisor $site_nm
set remainder $pitch_nm
while {$remainder != 0} {
  lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set step_sites [expr {$pitch_nm / $divisor}]
while {($link_sites + $channel_sites) % $step_sites != 0} {
  incr channel_sites -1
}
if {$margin_sites % $step_sites != 0} {
  error "floorplan: margin of $margin_sites sites is off the M5 grid"
}
# the PHY wires drop from the die edge to the partition pins in this gap,
# which must hold a row of routing cells of its own
set north_gap [expr {16 * $row_height}]
set die_width [expr {(4 * $link_sites + 3 * $channel_sites + 2 * $margin_sites) * $site_width}]
set die_height [expr {$north_gap + $link_height + $strip_height}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set core_low [expr {2 * $row_height}]
set core_high_y [expr {$die_height - 2 * $row_height}]
set core_high_x [expr {floor(($die_width - $core_low) / $site_width) * $site_width}]
puts "floorplan: partition [format %.2f $link_width] x [format %.2f $link_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_low $core_low $core_high_x $core_high_y]
source $platform/openRoad/make_tracks.tcl

# partitions, west to east in link order, all in R0
set link_y [expr {$die_height - $north_gap - $link_height}]
set link_y [expr {floor($link_y / $row_height) * $row_height}]
for {set link 0} {$link < 4} {incr link} {
  set x [expr {($margin_sites + $link * ($link_sites + $channel_sites)) * $site_width}]
  set name [get_full_name [get_cells u_link$link]]
  place_macro -macro_name $name -location [list $x $link_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# counter memories against the south edge on either side of the fabric pins,
# out of the bus channel and out of the pins' escape, pin edges towards the
# centre
set centre [expr {$die_width / 2.0}]
set counters [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {get_full_name $cell}]]
if {[llength $counters] != 4} {
  error "floorplan: expected four counter memories, found [llength $counters]"
}
set counter_master [$db findMaster fakeregfile_64x64]
set counter_width [expr {[$counter_master getWidth] / 1e3}]
set counter_y $core_low
# each memory is centred under a column of the compute die's supply landing
# points (every 40 um from 20 um): each draws 11 mA, and 25 um apart between
# two columns the pair dropped 2.4% of the supply (layout top-25)
set landing_pitch 40.0
set landing_offset 20.0
set offsets {-195 -155 125 165}
for {set index 0} {$index < 4} {incr index} {
  set column [expr {$landing_offset + round(($centre + [lindex $offsets $index] - $landing_offset) / $landing_pitch) * $landing_pitch}]
  set x [expr {$column - $counter_width / 2.0}]
  set x [expr {round($x / $site_width) * $site_width}]
  set orientation [expr {$index < 2 ? "MY" : "R0"}]
  place_macro -macro_name [lindex $counters $index] -location [list $x $counter_y] -orientation $orientation
  [$block findInst [lindex $counters $index]] setPlacementStatus FIRM
}

# pins
source [file dirname [info script]]/celle_d2d_pins.tcl

# rows, taps and grid; the top's cells stand in the strip, and the PHY port
# buffers in the north gap between the die edge and the partitions' pins, so
# only the rows beside the partitions go, and with them the rails that the
# grid would have to reach through the narrow channels
set band_low [expr {round(($link_y - $row_height) * 1000)}]
set band_high [expr {round(($link_y + $link_height + $row_height) * 1000)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# core clock mux beside its pin at the south-west corner
source [file dirname [info script]]/clock_mux_place.tcl
place_clock_mux u_core_clock_mux. core_clk

source [file dirname [info script]]/scan_swap.tcl

source [file dirname [info script]]/celle_d2d_pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
