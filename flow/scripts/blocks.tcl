# Partition placement at the top

set block [ord::get_db_block]
set master [[ord::get_db] findMaster froct_part]
set part_height [um [$master getHeight]]

# Find the partitions by name
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "froct_part" && [regexp {u_part(\d+)$} [$inst getName] -> index]} {
    lappend parts [list $index $inst]
  }
}
if {[llength $parts] != 8} {
  error "blocks: found [llength $parts] partitions, expected 8"
}

# Find the partition's pin edge from its clock pin
set clock_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
set pins_south [expr {$pin_y < $part_height / 2}]

# Place two rows of four
# u_part0 to u_part3 stand in the south row and u_part4 to u_part7 in the north
# row, west to east. The row whose spine side is not the pin edge is mirrored about x.
foreach entry [lsort -integer -index 0 $parts] {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set x [expr {$west_margin + $column * ($part_width + $channel_width)}]
  if {$index < 4} {
    set y [expr {$spine_y - $part_height}]
    set orient [expr {$pins_south ? "MX" : "R0"}]
  } else {
    set y [expr {$spine_y + $spine}]
    set orient [expr {$pins_south ? "R0" : "MX"}]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "blocks: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}
