# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set tech [[ord::get_db] getTech]

# Ports of a group in pattern order, bus bits in ascending order
proc group_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list [expr {[info exists bit] ? $bit : 0}] $name]
        unset -nocomplain bit
      }
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Snap a coordinate onto a routing layer's track grid
proc on_track {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [um [expr {$origin + round(([dbu $value] - $origin) / double($step)) * $step}]]
}

# Place ports evenly along one edge between two offsets
proc spread {names edge layers from to} {
  global die_width die_height
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [on_track $layer [expr {$count > 1 ? $from + $index * $step : ($from + $to) / 2.0}]]
    switch $edge {
      south {set location [list $offset 0]}
      north {set location [list $offset $die_height]}
      west {set location [list 0 $offset]}
      east {set location [list $die_width $offset]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    incr index
  }
}

if {$level eq "part"} {
  # Split the groups about the clock pin
  # The clock pin stands in the middle of the spine edge, the groups before its
  # own to the west and those after it to the east, as the top's registers stand.
  set west {}
  set east {}
  set side west
  foreach {group patterns} $pin_groups {
    set names [group_ports $patterns]
    if {[lsearch -exact $names $clock_pin] >= 0} {
      set middle $names
      set side east
    } else {
      lappend $side {*}$names
    }
  }
  set centre [expr {$die_width / 2.0}]
  set clock_index [lsearch -exact $middle $clock_pin]
  set middle_from [expr {$centre - $clock_index * $clock_pin_pitch}]
  set middle_to [expr {$middle_from + ([llength $middle] - 1) * $clock_pin_pitch}]
  spread $west $pin_edge $pin_layer $pin_margin [expr {$middle_from - 2 * $clock_pin_pitch}]
  spread $middle $pin_edge $pin_layer $middle_from $middle_to
  spread $east $pin_edge $pin_layer [expr {$middle_to + 2 * $clock_pin_pitch}] [expr {$die_width - $pin_margin}]
  puts "pins: [llength $west] west of the clock group, [llength $middle] in it, [llength $east] east of it"
} else {
  # Place the west and east pins across the spine
  set spine_low [expr {$spine_y + $spine_pin_margin}]
  set spine_high [expr {$spine_y + $spine - $spine_pin_margin}]
  spread [group_ports {smp_data[*] smp_sweep smp_frame}] west $side_pin_layers $spine_low $spine_high
  spread [group_ports {vol_valid vol_frame vol_line vol_data[*]}] east $side_pin_layers $spine_low $spine_high

  # Place the register ring over the middle of the north edge
  set centre [expr {$reference_width / 2.0}]
  set ring [group_ports {ring_in_valid ring_in_first ring_in_data[*] ring_id[*] ring_out_valid ring_out_first ring_out_data[*]}]
  set ring_span [expr {([llength $ring] - 1) * $ring_pin_pitch}]
  spread $ring north $ring_pin_layer [expr {$centre - $ring_span / 2}] [expr {$centre + $ring_span / 2}]

  # Place clocks and controls in the middle channel
  # The clock stands exactly in the middle, so it climbs the central channel to the spine.
  set controls [group_ports {rst_n ring_clk ring_rst_n scan_en test_mode}]
  spread [list clk] south $channel_pin_layer $centre $centre
  spread [lrange $controls 0 1] south $channel_pin_layer [expr {$centre - 2 * $control_pin_pitch}] [expr {$centre - $control_pin_pitch}]
  spread [lrange $controls 2 end] south $channel_pin_layer [expr {$centre + $control_pin_pitch}] [expr {$centre + 3 * $control_pin_pitch}]

  # Place each partition's scan ports below its column
  # The columns and their pitch are those of revision A in both revisions, so the pins keep their places.
  set column_pitch [expr {$part_width + $reference_channel}]
  for {set part 0} {$part < 8} {incr part} {
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "scan_in\[[expr {8 * $part + $bit}]\]" "scan_out\[[expr {8 * $part + $bit}]\]"
    }
    set column [expr {$part % 4}]
    set middle [expr {$column * $column_pitch + $part_width / 2.0 + ($part < 4 ? -1 : 1) * $scan_pin_offset}]
    set span [expr {([llength $names] - 1) * $scan_pin_pitch / 2.0}]
    spread $names south $scan_pin_layer [expr {$middle - $span}] [expr {$middle + $span}]
  }

  # Place the top's own chains beside the controls
  set names {}
  for {set chain 64} {$chain < 72} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set from [expr {$centre + $top_scan_offset}]
  spread $names south $scan_pin_layer $from [expr {$from + ([llength $names] - 1) * $scan_pin_pitch}]
}

# Check that every port is placed
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "pins: no place for [join $loose {, }]"
}
