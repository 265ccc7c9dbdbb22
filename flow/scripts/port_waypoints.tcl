# Channel waypoints

# Buffer the nets of pins in the channels where the channel meets the spine
# A pin on the south or north edge stands in a channel between two
# partitions, and its net runs to the spine. Long-wire repair buffers a net
# along its Steiner tree, which may turn at the die's edge rather than at the
# spine: the buffers then fall over a partition, where no row is, and
# legalization puts them back at the tree's corners. In run t14 the net of
# scan_out[69] ran from the chain's end at x = 1,010.9 um in the spine down
# the east channel, 277 um along the die's south edge between two BUFx16f and
# up the middle channel's foot, and ten pins on such nets missed the slew limit
# at sign-off. Each such net gets a buffer where its channel meets the spine,
# so that it climbs the channel straight and runs along the spine from there.
# The buffers are not marked dont_touch: on a load pin that stops repair from
# buffering the net before it (RSZ-3006).

proc port_waypoints {cell skip} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]

  # The partitions' rows and columns
  set south_top [$die yMin]
  set north_bottom [$die yMax]
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    lappend columns [list [$box xMin] [$box xMax]]
  }
  if {[llength $columns] == 0} {
    error "port waypoints: no partition found"
  }

  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $skip} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $south_top} {
      set target [expr {$south_top + [dbu 2.0]}]
    } elseif {$y > $north_bottom} {
      set target [expr {$north_bottom - [dbu 2.0]}]
    } else {
      continue
    }
    set in_channel 1
    foreach column $columns {
      if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
        set in_channel 0
      }
    }
    if {!$in_channel} {
      continue
    }

    # The port buffer is the pin net's only cell
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $iterms] != 1} {
      error "port waypoints: [$bterm getName] has [llength $iterms] cells on its net, not one port buffer"
    }
    set buffer [[lindex $iterms 0] getInst]
    set name "waypoint_[$bterm getName]"
    regsub -all {[\[\]]} $name _ name
    set location [list [um $x] [um $target]]
    if {[$bterm getIoType] eq "INPUT"} {
      set inner [[$buffer findITerm Y] getNet]
      if {$inner eq "NULL"} {
        continue
      }
      set added [insert_buffer -buffer_cell $cell -net [get_nets [$inner getName]] \
        -location $location -buffer_name $name]
    } else {
      set inner [[$buffer findITerm A] getNet]
      if {$inner eq "NULL"} {
        continue
      }
      set added [insert_buffer -buffer_cell $cell -load_pins [get_pins [$buffer getName]/A] \
        -location $location -buffer_name $name]
    }
    # insert_buffer appends a number to the name
    set inst [sta::sta_to_db_inst $added]
    if {$inst eq "NULL" || ![string match $name* [$inst getName]]} {
      error "port waypoints: no buffer $name after insert_buffer"
    }
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "port waypoints: $count buffers where the channels meet the spine"
}
