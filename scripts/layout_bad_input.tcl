# deliberate bad input for the layout checks: half the RVT logic cells turned
# into their SLVT twins, and one cell moved outside the core
source [file dirname [info script]]/../flow/settings.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name whole base] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr index
  if {$index % 2} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin != "NULL" && ![$inst isDoNotTouch] && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "bad input: $swapped cells turned into SLVT"

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[regexp {^DFF|^SDFH} [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$core xMin] - 5000}] [$core yMin]
    puts "bad input: [$inst getName] moved outside the core"
    break
  }
}
write_db $::env(BAD_DATABASE)
