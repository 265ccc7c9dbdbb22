# Power grid

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_floorplan.odb
set block [ord::get_db_block]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# Rails run on M1 and M2 along the rows, and M5 and M6 straps cross the core.
# M5 passes over the memories, whose M4 supply pins it picks up.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer $strap_layers {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap_width $layer] \
    -spacing [dict get $strap_spacing $layer] -pitch [dict get $strap_pitch $layer] \
    -offset [dict get $strap_offset $layer]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "part"} {
  # Reach the memories' M4 pins
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
    -halo [lrepeat 4 $tap_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
} else {
  # Add the upper straps
  # M7 is sparse, so that it stays free for signals over the partitions.
  # The cut pitches keep the V6, V7 and V8 arrays at their spacing rules.
  foreach layer $upper_layers {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap_width $layer] \
      -spacing [dict get $strap_spacing $layer] -pitch [dict get $strap_pitch $layer] \
      -offset [dict get $strap_offset $layer] -extend_to_boundary
  }
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [dict get $cut_pitch M7]
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8]

  # Reach the partitions' M6 pins from M7
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells froct_part \
    -halo $grid_halo
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
}

pdngen

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Move the signal pins off the straps
# The pins are placed before the grid, so a pin on a layer that carries
# straps to the die edge can land under one (run t7: nine north and south
# pins under M7 straps, which the router left as shorts). Each such pin moves
# along its edge to the nearest track that keeps a track's pitch from every
# strap and from the other pins on its layer.
proc pin_boxes {} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc strap_boxes {} {
  set straps [dict create]
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend straps [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $straps
}

# Whether a box comes within a gap of any of a list of boxes
proc near_any {x0 y0 x1 y1 gap boxes} {
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 + $gap && $x1 > $a0 - $gap && $y0 < $b1 + $gap && $y1 > $b0 - $gap} {
      return 1
    }
  }
  return 0
}

proc clear_pins_of_straps {} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set straps [strap_boxes]
  set moved 0
  foreach pin [pin_boxes] {
    lassign $pin name layer x0 y0 x1 y1
    if {![dict exists $straps $layer]} {
      continue
    }
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    if {$vertical} {
      lassign [$grid getGridPatternX 0] origin count step
    } else {
      lassign [$grid getGridPatternY 0] origin count step
    }
    if {![near_any $x0 $y0 $x1 $y1 $step [dict get $straps $layer]]} {
      continue
    }
    # The other pins on the layer, as they stand now
    set others {}
    foreach other [pin_boxes] {
      if {[lindex $other 1] eq $layer && [lindex $other 0] ne $name} {
        lappend others [lrange $other 2 5]
      }
    }
    set found 0
    for {set k 1} {$k < 200 && !$found} {incr k} {
      foreach sign {1 -1} {
        set shift [expr {$sign * $k * $step}]
        if {$vertical} {
          set box [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
        } else {
          set box [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        }
        if {[near_any {*}$box $step [dict get $straps $layer]] || [near_any {*}$box [expr {$step / 2}] $others]} {
          continue
        }
        lassign $box a0 b0 a1 b1
        place_pin -pin_name $name -layer $layer -location [list [um [expr {($a0 + $a1) / 2}]] [um [expr {($b0 + $b1) / 2}]]] \
          -force_to_die_boundary -placed_status
        puts "pdn: pin $name moved [um $shift] um off a $layer strap"
        incr moved
        set found 1
        break
      }
    }
    if {!$found} {
      error "pdn: no free track near $name on $layer"
    }
  }
  # Check the result
  set straps [strap_boxes]
  foreach pin [pin_boxes] {
    lassign $pin name layer x0 y0 x1 y1
    if {[dict exists $straps $layer] && [near_any $x0 $y0 $x1 $y1 0 [dict get $straps $layer]]} {
      error "pdn: pin $name still touches a $layer strap"
    }
  }
  puts "pdn: $moved pins moved off straps"
}
clear_pins_of_straps

if {$level eq "top"} {
  # Record the bumps
  # Each rail has a bump every bump_pitch in both directions, on its own M9 strap,
  # with the other rail's bumps half a pitch away. Each bump feeds its strap at
  # several points under its pad.
  set sources [open [file join $build power_sources.toml] w]
  puts $sources "# generated by flow/scripts/pdn.tcl"
  puts $sources "\[power\]"
  set die [$block getDieArea]
  foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set bottom [um [$box yMin]]
        set top [um [$box yMax]]
        set phase [expr {$net eq "VDD" ? 0.5 : 0.0}]
        for {set y [expr {$bottom + ($phase + 0.5) * $bump_pitch}]} {$y < $top} {set y [expr {$y + $bump_pitch}]} {
          foreach step $bump_points {
            lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
          }
        }
      }
    }
    if {![llength $points]} {
      error "pdn: no M9 strap on $net for its bumps"
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "pdn: [expr {[llength $points] / [llength $bump_points]}] bumps on $net"
  }
  close $sources
}

write_db [file join $build 3_pdn.odb]
stage_picture 3_pdn
