# Partition macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [um [$core xMin]]
set bottom [um [$core yMin]]
set right [um [$core xMax]]
set top [um [$core yMax]]

# Snap a coordinate down to the M4 and M5 track pitch
proc snap {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

# Find the banks by name
set banks [dict create wm {} ct {}]
set disp ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {u_(wm|ct)_bank(\d+)} [$inst getName] -> kind index]} {
    dict lappend banks $kind [list $index $inst]
  } elseif {$master eq "fakeram7_64x28" && [string match *u_disp_ram* [$inst getName]]} {
    set disp $inst
  }
}
foreach kind {wm ct} {
  if {[llength [dict get $banks $kind]] != 8} {
    error "macros: found [llength [dict get $banks $kind]] u_${kind}_bank macros, expected 8"
  }
  dict set banks $kind [lsort -integer -index 0 [dict get $banks $kind]]
}
if {$disp eq ""} {
  error "macros: no u_disp_ram macro"
}
set bank_master [[lindex [dict get $banks wm] 0 1] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# Derive the tiers and the band
# The corner-turn tier stands flush with the far edge of the core and the
# working-memory tier below it, so the band along the pin edge gets the rest.
set ct_y [snap [expr {$top - $bank_height}]]
set wm_y [snap [expr {$ct_y - $tier_gap - $bank_height}]]
set band_top [expr {$wm_y - $band_halo}]
set band_height [expr {$band_top - $bottom}]
set tier_y [dict create wm $wm_y ct $ct_y]

# Derive the pin channels
# Each pair faces one channel with its pin edges, and pairs stand back to back.
set channel [expr {($right - $left - 8 * $bank_width - 3 * $pair_gap - 2 * $edge_gap) / 4.0}]
if {$channel < 10.0} {
  error "macros: pin channels of [format %.2f $channel] um are too narrow"
}
puts [format "macros: band %.2f um high, pin channels %.2f um wide" $band_height $channel]

# Place the pairs
# The west bank of a pair is mirrored about y, so its pins face east into the channel.
set slots {}
set channels {}
set x [expr {$left + $edge_gap}]
for {set pair 0} {$pair < 4} {incr pair} {
  set west [snap $x]
  set east [snap [expr {$west + $bank_width + $channel}]]
  lappend slots [list $west MY] [list $east R0]
  lappend channels [list [expr {$west + $bank_width}] $east]
  set x [expr {$east + $bank_width + $pair_gap}]
}
foreach kind {wm ct} {
  foreach bank [dict get $banks $kind] slot $slots {
    lassign $bank index inst
    lassign $slot bank_x orient
    $inst setOrient $orient
    $inst setLocation [dbu $bank_x] [dbu [dict get $tier_y $kind]]
    $inst setPlacementStatus FIRM
  }
}

# Place the dispersion table in the middle of the band
# Its pins face west, towards the ctl pins.
set disp_master [$disp getMaster]
set disp_x [snap [expr {($left + $right - [um [$disp_master getWidth]]) / 2}]]
set disp_y [snap [expr {($bottom + $band_top - [um [$disp_master getHeight]]) / 2}]]
$disp setOrient R0
$disp setLocation [dbu $disp_x] [dbu $disp_y]
$disp setPlacementStatus FIRM

# Keep logic out of the channels
# Pin channels get soft blockages, so that only repair and hold buffers are
# legalized there. The gaps behind the pairs and at the edges get hard ones.
proc blockage {x1 y1 x2 y2 soft} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  if {$soft} {
    $blockage setSoft
  }
}
foreach span $channels {
  blockage {*}[lindex $span 0] $wm_y {*}[lindex $span 1] $top 1
}
set gaps [list [list $left [lindex $slots 0 0]]]
for {set pair 0} {$pair < 3} {incr pair} {
  lappend gaps [list [expr {[lindex $slots [expr {2 * $pair + 1}] 0] + $bank_width}] \
    [lindex $slots [expr {2 * $pair + 2}] 0]]
}
lappend gaps [list [expr {[lindex $slots 7 0] + $bank_width}] $right]
foreach span $gaps {
  blockage [lindex $span 0] $wm_y [lindex $span 1] $top 0
}
