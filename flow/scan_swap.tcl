# every plain flip-flop becomes its scan twin of the same drive, with SE on
# scan_en; SI is tied to scan_en until the chains are stitched after placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  error "scan swap: no scan_en net"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name whole drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master == "NULL"} {
    incr kept
    continue
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  if {$status != "NONE" && $status != "UNPLACED"} {
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flip-flops swapped, $kept without a scan twin"
