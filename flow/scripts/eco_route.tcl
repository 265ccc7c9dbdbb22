# Detailed route of the timing ECO, in a session of its own

source [file join [file dirname [info script]] setup.tcl]
source [file join $scripts corners.tcl]

read_stage 6_eco_grt.odb
set block [ord::get_db_block]
set start [clock seconds]

# Route the nets that the ECO unrouted; the rest keep their wires
# An ECO that only swapped flavours leaves every net routed, and the router
# is then not started.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco route: $unrouted nets without wires"
if {$unrouted > 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

  # Route again without the wires of a net whose pin lost its access
  # tb20's route stopped with DRT-1231 at u_depth_combine.partial_pass[8]/SE,
  # a pin far from every changed cell. Each such net loses its wires, and the
  # route runs again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc [file join $build 6_eco.drc.rpt] -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {match name} $pins {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco route: no pin $name to route again"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco route: [$net getName] of $name unrouted after DRT-1231"
    }
  }
  puts "eco route: routed in [expr {[clock seconds] - $start}] s"
}
check_antennas -report_file [file join $build 6_eco.antenna.rpt]
global_connect
write_db [file join $build 6_eco.odb]

# Check the partitions' trunk
if {[info exists block_master]} {
  source [file join $scripts block_trunk.tcl]
  block_trunk_check
}

# Time it on extracted wires
read_corners
extract_routed [file join $build 6_eco.spef]
read_clocked_constraints
report_stage 6_eco $start
