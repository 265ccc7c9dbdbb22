# Placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $scripts scan_stitch.tcl]

read_timing slow
read_stage 3_pdn.odb
read_constraints
# Where the settings ask, the test controls are freed from placement on, so
# that design repair buffers them before the tree (see free_test_controls).
if {[info exists place_free_test_controls] && $place_free_test_controls} {
  free_test_controls
}
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set start [clock seconds]

# Give every tie load its own tie cell
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^TIE(HI|LO)} $master -> kind]} {
    repair_tie_fanout [lindex [get_lib_pins */$master/[expr {$kind eq "HI" ? "H" : "L"}]] 0]
  }
}

# Place globally, driven by timing at full effort
# One timing pass is kept, because each pass repairs the whole netlist and
# takes minutes at this size.
set bins [expr {[info exists place_bin_count] ? [list -bin_grid_count $place_bin_count] : {}}]
if {$flow_effort eq "full"} {
  global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow $timing_overflow {*}$bins
} else {
  global_placement -density $place_density {*}$bins
}
puts "place: global placement done in [expr {[clock seconds] - $start}] s"

# Move the port registers beside their pins
if {[info exists port_cells]} {
  source [file join $scripts port_cells.tcl]
}

# Legalize within the settings' reach
set legalize [expr {[info exists place_max_displacement] ? [list -max_displacement $place_max_displacement] : {}}]

# Stitch the scan chains by location
stitch_scan_chains $scan_chains $scan_first [file join $build scan_chains.txt]

# Buffer the ports
buffer_ports -inputs -outputs

# Give the nets of the pins in channels a buffer where the channel meets the spine
if {[info exists port_waypoint_cell]} {
  source [file join $scripts port_waypoints.tcl]
  port_waypoints $port_waypoint_cell $port_waypoint_skip
}

if {$flow_effort eq "full"} {
  # Repair slew, capacitance and fanout
  estimate_parasitics -placement
  repair_design
  detailed_placement {*}$legalize
  puts "place: design repair done in [expr {[clock seconds] - $start}] s"

  # Repair setup at the slow corner
  # Only the worst share of the failing endpoints is worked on here, since the
  # tree changes every path and timing is repaired again after it.
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -skip_last_gasp
}

# Legalize
detailed_placement {*}$legalize
optimize_mirroring
puts "place: legalization done in [expr {[clock seconds] - $start}] s"

# Check and connect the new cells
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing, utilization and cells
set report [open [file join $build 4_place.rpt] w]
set core [$block getCoreArea]
set used 0.0
set cells 0
set flavour_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr flavour_counts $flavour
    }
  }
}
set lines [list \
  [format "worst setup slack %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  [format "total negative slack %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
  [format "utilization %.2f%%" [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]] \
  [format "cells %d (LVT %d, SLVT %d, RVT %d)" $cells [dict get $flavour_counts L] [dict get $flavour_counts SL] [dict get $flavour_counts R]] \
  [format "runtime %d s" [expr {[clock seconds] - $start}]]]
foreach line $lines {
  puts "place: $line"
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 30 -format end > [file join $build 4_place.paths.rpt]
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> [file join $build 4_place.paths.rpt]

write_db [file join $build 4_place.odb]
stage_picture 4_place
