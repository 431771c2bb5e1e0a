# deliberate bad input for the floorplan check: one lane pin moved into
# another lane's slice and one memory turned the wrong way
source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set moved [$block findBTerm {rx_data0[0]}]
set target [$block findBTerm {rx_data7[0]}]
set target_box [[lindex [$target getBPins] 0] getBBox]
foreach bpin [$moved getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $moved]
odb::dbBox_create $bpin $layer [expr {[$target_box xMin] + 200}] [$target_box yMin] [expr {[$target_box xMax] + 200}] [$target_box yMax]
$bpin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram7_64x256"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
write_def $::env(BAD_DEF)
