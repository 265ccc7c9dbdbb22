# Top settings, revision A

set design froct
set sdc_file constraints/froct.func.sdc

# Partition views
# The abstract, the timing models and the outline come from the partition's build folder.
if {[info exists ::env(PART_VIEWS)]} {
  set part_views $::env(PART_VIEWS)
} else {
  set part_views [file join [file dirname $build] part]
}

# Floorplan
# Revision A sets the die width and the spine, and both revisions keep them.
set reference_channel 12.0
set channel 12.0
set spine 30.0
set strip_guard 2.0
set reduced_share 0.97
set core_margin {0.432 0.54}

# Pins
set spine_pin_margin 1.0
set side_pin_layers {M4 M6}
set ring_pin_layer M7
set ring_pin_pitch 0.64
set channel_pin_layer M5
set control_pin_pitch 0.96
set scan_pin_layers {M5 M7}
set pin_channel 10.0
set channel_pin_guard 0.5

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_halo 0.54
set row_min_width 6.0

# Power grid
# The top's straps keep this far from the partitions (left, bottom, right and
# top of the partition's own frame; both rows face the spine with their
# bottom edge). With the rows' 0.54 um on every side, the vias to the
# spine's edge rails fell inside it and left those rails unfed (run t9:
# IR drop 195% at the spine's south row).
set grid_halo {0.54 0.27 0.54 0.54}
# Bumps sit on the M9 straps, each rail's every bump_pitch in both directions.
# The partitions draw nearly all of the current through their M6 pins, which
# the top reaches only where its M7 straps cross them. With M7 every 20 um
# and M8 every 50 um (run t10), the drop inside the partitions was 12.5%: a
# partition's 133 mA flowed up to 25 um along 0.544 um M7 straps to the next
# M8 strap, and along 1.6 um M8 and M9 straps to the next bump. M7 now comes
# every 10 um, and M8 (which carries no signal) every 10 um at 2 um; t11
# then dropped 0.79%. M9 keeps its centres (pdngen offsets a strap by its
# centre), so that the bumps stay where they were, at the deck's widest
# 2 um: t11's 5 um M9 broke M9.W.5 (maximum width 2 um) at sign-off.
set rail_width 0.018
set rail_pitch 0.54
set strap_layers {M5 M6}
set upper_layers {M7 M8 M9}
set strap_width {M5 0.12 M6 0.288 M7 0.544 M8 2.0 M9 2.0}
set strap_spacing {M5 0.072 M6 0.096 M7 4.456 M8 3.0 M9 23.0}
set strap_pitch {M5 5.4 M6 5.4 M7 10.0 M8 10.0 M9 50.0}
set strap_offset {M5 0.3 M6 0.513 M7 5.0 M8 2.5 M9 12.5}
set cut_pitch {M6 0.078 M7 0.078 M8 0.114}
set bump_pitch 50.0
set supply_pin_layer M9
set bump_points {-6.0 -3.0 0.0 3.0 6.0}

# Routing
set min_routing_layer M2
set max_routing_layer M7
# The clock runs on M6 and M7, whose resistance is about 60% of M4's and M5's
# (12 against 20 ohm/um in the platform's figures), and whose tracks above
# the partitions only the top uses. The partitions' trunk of run t13 (477 ps
# from the port to the partitions' pins at SS) was mostly wire delay of
# 100 um M4 and M5 segments, and every picosecond of it comes back as delay
# in the register tree, which the 5% derates take from the port registers'
# window.
set clock_min_layer M6

# Placement
set place_density 0.55
set timing_overflow {30}
set repair_tns 20
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}
set scan_chains 8
set scan_first 64
set setup_margin 0

# Port registers
# The west input registers and the registers on every partition pin that a
# single partition uses are moved onto their pins after global placement.
# The east output registers stay where the placer puts them, because their
# synchronous reset then reaches all of them in time.
set port_cells {
  ports {smp_*}
  block_pins {in_data* in_frame rst_n dep_*}
}
set port_logic_depth 1
# The top's scan enable and test mode are buffered from placement on: held
# constant, test_mode reached the reset bypass gates unbuffered in run t7.
set place_free_test_controls 1

# Pins in the channels of the south and north edges get a buffer where their
# channel meets the spine (flow/scripts/port_waypoints.tcl); the clocks have
# trees of their own.
set port_waypoint_cell BUFx8_ASAP7_75t_L
set port_waypoint_skip {clk ring_clk}

# Legalization reach in sites and rows
# Repair buffers on wires that cross a partition land over it, and the
# nearest row can be half a partition away.
set place_max_displacement {1000 600}
