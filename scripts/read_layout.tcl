source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/report.tcl

set database $::env(DATABASE)
if {![file exists $database] || [file size $database] == 0} {
  say "FAIL input: $database is missing or empty"
  exit 1
}

# a DEF needs the views that the database carries itself
set reading {
  if {[file extension $database] == ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
      read_lef $lef
    }
    read_def $database
  } else {
    read_db $database
  }
}
if {[catch $reading message]} {
  say "FAIL input: $database: [lindex [split $message \n] 0]"
  exit 1
}
set block [ord::get_db_block]
if {$block == "NULL" || [$block getName] != $level} {
  say "FAIL input: $database holds no design $level"
  exit 1
}

proc is_filler {master} {
  return [expr {[$master getType] == "CORE_WELLTAP" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}
