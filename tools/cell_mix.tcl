# Cell count and flavour mix

if {![info exists ::env(DATABASE)]} {
  puts "usage: DATABASE=FILE openroad -exit tools/cell_mix.tcl"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Count cells by flavour
set cells 0
set macros 0
set area 0.0
set flavour [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> kind]} {
    dict incr flavour $kind
  }
}

# Report
set dbu [$block getDbUnitsPerMicron]
puts [format "cells %d, macros %d, cell area %.1f um2" $cells $macros [expr {$area / $dbu / $dbu}]]
foreach kind {L R SL} {
  set count [dict get $flavour $kind]
  puts [format "  %-3s %7d cells  %5.1f%%" $kind $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
