# Timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join $scripts corners.tcl]

read_corners
read_stage 6_route.odb
set block [ord::get_db_block]

# Move signal pins that stand too close to a strap, and unroute their nets
# for the ECO's route (flow/scripts/pin_clearance.tcl), where the settings
# ask: a partition's pins are its views' and stay.
source [file join $scripts pin_clearance.tcl]
set moved_pins [expr {[info exists eco_pin_clearance] && $eco_pin_clearance ? [clear_pins_of_straps] : {}}]
foreach name $moved_pins {
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set start [clock seconds]

# Time the routed wires
# The wires are extracted in a session of their own (extract.tcl), because
# extraction drops the router's patches from the database it runs on, and
# this one is edited and written.
set spef [file join $build 6_eco_before.spef]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
exec env EXTRACT_DB=[file join $build 6_route.odb] EXTRACT_SPEF=$spef \
  openroad -threads $threads -exit [file join $scripts extract.tcl] >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# The constraints are read on the extracted wires, as sign-off reads them:
# the port budgets count from the register whose clock arrives nearest the
# mean when the SDC is read (at_mean_arrival). On t20's estimated clock wires
# that was u_smp_in.part_data[149], 884.2 ps at SS, and the west inputs met
# setup by 24.9 ps; flat timing on the extracted wires took a register at
# 916.4 ps and missed by 7.3 ps.
read_clocked_constraints

# Flavours of one cell share a layout
proc box_layer {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    return [expr {$via eq "NULL" ? "via" : [$via getName]}]
  }
  set layer [$box getTechLayer]
  return [expr {$layer eq "NULL" ? "" : [$layer getName]}]
}

proc same_layout {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  set shapes {}
  foreach master [list $a $b] {
    set list {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend list [list [$mterm getName] [box_layer $box] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    # Only the routing layers and cuts count: the flavours differ in implant.
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {![$box isVia] && ($layer eq "NULL" || [$layer getType] ni {ROUTING CUT})} {
        continue
      }
      lappend list [list OBS [box_layer $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend shapes [lsort $list]
  }
  return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

# Trim the partitions' trunk on its routed wires, where the settings ask
# The router gives the trunk's columns different wires, and t15h's reached
# their clock pins 367.5 to 385.9 ps at SS. Trunk cells change flavour one
# step at a time (RVT, LVT, SLVT share a layout, so no wire changes). Each
# step takes the swap that most lowers the distance of the clock pins from
# their target, at SS and FF: the top's register mean less the
# partition's own register mean, as tools/check_clocks.tcl measures it on the
# partition's database (6_final.clocks beside its views). Arrivals are taken
# midway between early and late, which cancels the derates, as the views have
# none. The trunk is trimmed after the leaves, whose trims move the top's
# mean: t18's trimmed the trunk first, to 332.0 ps at SS and 230.7 ps at FF,
# where the partitions' register means and the top's final mean asked for
# 337.0 and 233.1 ps (the views' insertion stands 2.8 and 1.0 ps off the
# register means, and the port trim moved the mean by 2.2 and 1.4 ps).
proc scene_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene [get_full_name $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# The mean arrival at the top's register clock pins in a scene
proc mean_arrival {pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [scene_arrival $pin $scene]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no clock arrives at the top's registers in $scene"
  }
  return [expr {$total / $count}]
}

# The worst distance plus the root mean square over both scenes, in ps
# The mean square lets one column move while another sets the worst. The
# targets follow the register tree's common path, through its last cell.
proc trunk_distance {pins targets reference start} {
  set worst 0.0
  set squares 0.0
  set count 0
  foreach scene {slow fast} {
    set target [dict get $targets $scene]
    if {$reference ne ""} {
      set target [expr {$target + [scene_arrival $reference $scene] - [dict get $start $scene]}]
    }
    foreach pin $pins {
      set arrival [scene_arrival $pin $scene]
      if {$arrival eq ""} {
        error "eco: no rising arrival at [get_full_name $pin] in $scene"
      }
      set distance [expr {abs($arrival - $target)}]
      set worst [expr {max($worst, $distance)}]
      set squares [expr {$squares + $distance * $distance}]
      incr count
    }
  }
  return [expr {$worst + sqrt($squares / $count)}]
}

proc flavour_step {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  if {$twin eq "NULL" || ![same_layout $master $twin]} {
    return ""
  }
  return $twin
}

# The tree's cells are held from repair, so the hold is lifted for the swap.
proc swap_held {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

# Swap flavours one step at a time while the objective falls
# Each step takes the swap of the cells that most lowers the objective, a
# command that returns a distance in ps, by more than 0.5 ps; at most 40 steps.
proc flavour_trim {label cells objective distance} {
  for {set step 1} {$step <= 40} {incr step} {
    set best ""
    set best_distance $distance
    foreach inst $cells {
      set master [$inst getMaster]
      foreach direction {-1 1} {
        set twin [flavour_step $master $direction]
        if {$twin eq ""} {
          continue
        }
        swap_held $inst $twin
        set trial [{*}$objective]
        swap_held $inst $master
        if {$trial < $best_distance - 0.5} {
          set best [list $inst $twin]
          set best_distance $trial
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst twin
    swap_held $inst $twin
    set distance $best_distance
    puts [format "eco: %s step %d, %s to %s, distance %.1f ps" $label $step [$inst getName] [$twin getName] $distance]
  }
  return $distance
}

# Trim the port registers' leaves on their routed wires, where the settings ask
# This and the spread trim below run before the trunk's.
# Sign-off holds each port register within 5% of the period of the mean
# arrival of the top's registers. t16's west input registers
# (u_smp_in.data_q) came out of routing 49.6 ps before the mean at SS, though
# the tree stage had put their leaves on it. Above each port register that
# stands more than clock_port_trim_from ps off the mean at either corner, the
# clock cells that clock at most clock_port_trim_fanout registers change
# flavour one step at a time, as the trunk's do. Each step takes the swap
# that most lowers the worst distance from the mean plus the root mean square
# over every register that those cells clock.
proc clock_input_iterm {inst} {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The clock pins of the registers below a clock cell, or "" past the limit
proc clock_cell_sinks {inst limit} {
  set sinks {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cells [lassign $cells cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          lappend sinks $iterm
        } elseif {[clock_input_iterm $load] eq $iterm} {
          lappend cells $load
        }
        if {[llength $sinks] > $limit} {
          return ""
        }
      }
    }
  }
  return $sinks
}

proc port_distance {pins means} {
  set worst 0.0
  set squares 0.0
  set count 0
  foreach scene {slow fast} {
    foreach pin $pins {
      set arrival [scene_arrival $pin $scene]
      if {$arrival eq ""} {
        error "eco: no rising arrival at [get_full_name $pin] in $scene"
      }
      set distance [expr {abs($arrival - [dict get $means $scene])}]
      set worst [expr {max($worst, $distance)}]
      set squares [expr {$squares + $distance * $distance}]
      incr count
    }
  }
  return [expr {$worst + sqrt($squares / max($count, 1))}]
}

proc port_worst {pins means scene} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, abs([scene_arrival $pin $scene] - [dict get $means $scene]))}]
  }
  return $worst
}

# The top's register clock pins, keyed by the database's terminal, whose
# names escape what the timer's don't, and their mean arrival in each scene
proc top_clock_pins {} {
  global block_clock_port block_master
  set clock_pins [dict create]
  foreach pin [all_registers -clock [get_clocks $block_clock_port] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $block_master} {
      dict set clock_pins [sta::sta_to_db_pin $pin] $pin
    }
  }
  return $clock_pins
}

proc top_means {clock_pins} {
  set means {}
  foreach scene {slow fast} {
    dict set means $scene [mean_arrival [dict values $clock_pins] $scene]
  }
  return $means
}

# Trim the leaves above the given register clock pins
# The clock cells above each pin that clock at most fanout registers, up to
# the trunk, change flavour one step at a time; each step takes the swap that
# most lowers the worst distance from the mean plus the root mean square over
# every register that those cells clock.
proc leaf_trim {label pins clock_pins means fanout} {
  set trim_cells {}
  set trim_pins [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    while {$iterm ne "" && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match block_trunk_* [$inst getName]]} {
        break
      }
      set sinks [clock_cell_sinks $inst $fanout]
      if {$sinks eq ""} {
        break
      }
      if {$inst ni $trim_cells} {
        lappend trim_cells $inst
      }
      foreach sink $sinks {
        if {[dict exists $clock_pins $sink]} {
          dict set trim_pins $sink [dict get $clock_pins $sink]
        }
      }
      set iterm [clock_input_iterm $inst]
    }
  }
  set trimmed [dict values $trim_pins]
  set distance [port_distance $trimmed $means]
  puts [format "eco: %s trim, %d clock cells over %d registers, distance %.1f ps" \
    $label [llength $trim_cells] [llength $trimmed] $distance]
  flavour_trim $label $trim_cells [list port_distance $trimmed $means] $distance
}

if {[info exists clock_port_trim] && $clock_port_trim} {
  source [file join $scripts block_trunk.tcl]
  set port_registers [clock_port_registers $clock_port_patterns]
  set clock_pins [top_clock_pins]
  set means [top_means $clock_pins]
  set port_pins {}
  dict for {iterm pin} $clock_pins {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_pins $pin
    }
  }
  if {[llength $port_pins] == 0} {
    error "eco: no port register of $clock_port_patterns is clocked"
  }
  set off_pins {}
  foreach pin $port_pins {
    foreach scene {slow fast} {
      if {abs([scene_arrival $pin $scene] - [dict get $means $scene]) > $clock_port_trim_from} {
        lappend off_pins $pin
        break
      }
    }
  }
  puts [format "eco: port registers %d, mean %.1f ps at SS and %.1f ps at FF, worst %.1f and %.1f ps off it, %d more than %.1f ps" \
    [llength $port_pins] [dict get $means slow] [dict get $means fast] \
    [port_worst $port_pins $means slow] [port_worst $port_pins $means fast] [llength $off_pins] $clock_port_trim_from]
  leaf_trim port $off_pins $clock_pins $means $clock_port_trim_fanout
  puts [format "eco: port registers after the trim, worst %.1f ps off the mean at SS and %.1f ps at FF" \
    [port_worst $port_pins $means slow] [port_worst $port_pins $means fast]]
}

# Trim the earliest registers' leaves, where the settings ask
# The targets hold the top's registers within 10% of the period (88.9 ps) at
# SS and FF. t18's came out of routing over 97.6 ps at SS and 89.6 ps at FF:
# the combine's gated leaves at up to 53.1 ps after the mean and a few
# leaves, the latest delay cells of the tree stage's balance, up to 44.4 ps
# before it (clock_leaf_split_9 at 797.0 ps against 841.4). The gated leaves
# sit behind SLVT delay cells, which no flavour step makes faster, so the
# trim slows the leaves of the registers more than clock_spread_trim_from ps
# before the mean at SS or FF, as the port trim does.
if {[info exists clock_spread_trim] && $clock_spread_trim} {
  set clock_pins [top_clock_pins]
  set means [top_means $clock_pins]
  set early_pins {}
  dict for {iterm pin} $clock_pins {
    foreach scene {slow fast} {
      if {[dict get $means $scene] - [scene_arrival $pin $scene] > $clock_spread_trim_from} {
        lappend early_pins $pin
        break
      }
    }
  }
  proc spread {pins scene} {
    set arrivals [lmap pin $pins {scene_arrival $pin $scene}]
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  }
  set all_pins [dict values $clock_pins]
  puts [format "eco: top registers %d over %.1f ps at SS and %.1f ps at FF, %d more than %.1f ps before the mean" \
    [llength $all_pins] [spread $all_pins slow] [spread $all_pins fast] [llength $early_pins] $clock_spread_trim_from]
  if {[llength $early_pins]} {
    leaf_trim spread $early_pins $clock_pins $means $clock_port_trim_fanout
  }
  puts [format "eco: top registers after the trim, over %.1f ps at SS and %.1f ps at FF" \
    [spread $all_pins slow] [spread $all_pins fast]]
}

if {[info exists block_trunk_trim] && $block_trunk_trim} {
  source [file join $scripts block_trunk.tcl]
  set block_pins {}
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks $block_clock_port] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $block_master} {
      lappend block_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  set clocks_file [file join $part_views 6_final.clocks]
  if {![file exists $clocks_file]} {
    error "eco: the trunk trim needs the partition's register means in $clocks_file (tools/check_clocks.tcl)"
  }
  set text [read [set handle [open $clocks_file r]]]
  close $handle
  set figures [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*#}] "\n"]
  set targets {}
  foreach scene {slow fast} {
    if {[catch {dict get $figures $scene flop_mean} internal] || ![string is double -strict $internal]} {
      error "eco: no $scene register mean in $clocks_file"
    }
    dict set targets $scene [expr {[mean_arrival $register_pins $scene] - $internal}]
  }
  set trunk_cells {}
  foreach inst [$block getInsts] {
    if {[string match block_trunk_* [$inst getName]]} {
      lappend trunk_cells $inst
    }
  }

  # Follow the register tree from the port to its first branch
  # Its cells move every top register alike, so they move the targets. t16's
  # and tb2's routed trunks came out 25 to 45 ps late on the registers, more
  # than the trunk's own cells could take back.
  set common_cells {}
  set loads {}
  foreach iterm [[[$block findBTerm $block_clock_port] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match block_trunk_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  while {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1 || [[$inst getMaster] isSequential]} {
      break
    }
    lappend common_cells $inst
    set output [lindex $outputs 0]
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  set reference ""
  set branch_start {}
  if {[llength $common_cells]} {
    set output [lindex $outputs 0]
    set reference [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
    foreach scene {slow fast} {
      dict set branch_start $scene [scene_arrival $reference $scene]
    }
  }
  set distance [trunk_distance $block_pins $targets $reference $branch_start]
  puts [format "eco: trunk targets %.1f ps at SS, %.1f ps at FF, %d trunk cells, %d register tree cells to the first branch, distance %.1f ps" \
    [dict get $targets slow] [dict get $targets fast] [llength $trunk_cells] [llength $common_cells] $distance]
  flavour_trim trunk [concat $trunk_cells $common_cells] \
    [list trunk_distance $block_pins $targets $reference $branch_start] $distance
  if {$reference ne ""} {
    puts [format "eco: register tree's first branch moved by %.1f ps at SS, %.1f ps at FF" \
      [expr {[scene_arrival $reference slow] - [dict get $branch_start slow]}] \
      [expr {[scene_arrival $reference fast] - [dict get $branch_start fast]}]]
  }
  foreach pin $block_pins {
    puts [format "eco: trunk %s at %.1f ps at SS, %.1f ps at FF" [get_full_name $pin] \
      [scene_arrival $pin slow] [scene_arrival $pin fast]]
  }
}


set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
# Pins over their slew limit, at every loaded corner, from the checker's report
proc slew_violators {} {
  global build
  set file [file join $build 6_eco_slew.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set pins {}
  set handle [open $file r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $handle
  return [lsort -unique $pins]
}
set slew_before [llength [slew_violators]]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  [expr {1e12 * $setup_before}] [expr {1e12 * $hold_before}] $slew_before]

# Leave a database that meets timing as it is
if {$setup_before >= 0 && $hold_before >= 0 && $slew_before == 0} {
  puts "eco: nothing to repair"
  write_db [file join $build 6_eco_grt.odb]
  report_stage 6_eco_grt $start
  exit
}

# Swap threshold voltages first, where the settings ask
# A cell's LVT, RVT and SLVT flavours share one layout, so a swap keeps every
# wire and needs no new route. p6's full ECO had unrouted 3,920 nets, whose
# detailed route took 41 GB and stopped with DRT-0206 after 45 minutes, and
# p7's first slew repair unrouted 3,501 nets for 5 new buffers: the count of
# moved cells took every cell with a fixed placement for a new one (mended
# below).
proc fastest_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || ![same_layout $master $twin]} {
    return ""
  }
  return $twin
}

proc swap_to_slvt {margin} {
  set swapped 0
  for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    set changed 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} {
          continue
        }
        set dbinst [sta::sta_to_db_inst $inst]
        # A port's pin belongs to the top instance, which has no database twin.
        if {$dbinst eq "NULL"} {
          continue
        }
        # Cells of the clock tree, which drive a clock net, keep their flavour;
        # registers may change, since their clock pin's layout stays.
        set clocked 0
        foreach iterm [$dbinst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
          }
        }
        if {$clocked} {
          continue
        }
        set twin [fastest_twin [$dbinst getMaster]]
        if {$twin ne ""} {
          $dbinst swapMaster $twin
          incr changed
        }
      }
    }
    incr swapped $changed
    puts [format "eco: round %d, %d cells to SLVT, setup %.1f ps" $round $changed \
      [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {!$changed} {
      break
    }
  }
  return $swapped
}

# Swap the drivers of pins over the slew limit to their SLVT twin
# A faster flavour of the same layout drives its net harder, and its input
# load is the same, so no other pin's slew worsens.
proc swap_slew_drivers {} {
  set swapped 0
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    set missing 0
    foreach name [slew_violators] {
      set pin [lindex [get_pins -quiet $name] 0]
      if {$pin eq ""} {
        incr missing
        continue
      }
      set net [sta::sta_to_db_net [$pin net]]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set inst [$driver getInst]
      set twin [fastest_twin [$inst getMaster]]
      if {$twin ne ""} {
        $inst swapMaster $twin
        incr changed
      }
    }
    if {$missing} {
      error "eco: $missing pins of the slew report not found"
    }
    incr swapped $changed
    puts "eco: slew round $round, $changed drivers to SLVT, [llength [slew_violators]] pins over the limit"
    if {!$changed} {
      break
    }
  }
  return $swapped
}

# The settings' eco_moves lists what the ECO may do: vt (flavour swaps, no
# wire changed), design (slew and capacitance repair, with new wires for the
# nets it touches) and timing (setup and hold repair). Without the setting,
# it does design and timing.
set moves [expr {[info exists eco_moves] ? $eco_moves : {design timing}}]
if {"vt" in $moves} {
  set swapped [swap_to_slvt $eco_setup_margin]
  incr swapped [swap_slew_drivers]
  puts "eco: $swapped cells swapped to SLVT"
  # New wires only where the settings allow them and something is left:
  # slew misses for design, or timing repair. (Run t11's ECO, set to vt and
  # timing, stopped here, since this test asked for design alone.)
  if {!("timing" in $moves || ("design" in $moves && [llength [slew_violators]]))} {
    puts "eco: no wire changed"
    write_db [file join $build 6_eco_grt.odb]
    report_stage 6_eco_grt $start
    exit
  }
}

# Pins still over the slew limit on the extracted wires, split below
set split_pins [expr {"design" in $moves ? [slew_violators] : {}}]

# Put a buffer of the given master before one load pin, at (x, y) to be
# legalized; the pin's net keeps its hold from repair
proc insert_before_load {master cell_name net_name load x y} {
  global block
  set net [$load getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set cell [odb::dbInst_create $block $master $cell_name]
  set output [odb::dbNet_create $block $net_name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $load disconnect
  $load connect $output
  $net setDoNotTouch $held
}

# Repair on the extracted parasitics
# Unchanged cells stay locked while the new and resized ones are legalized.
# Every cell is recorded with its status, fixed ones too (the tree's, the
# taps), so that only new, resized and moved cells count as touched.
set before [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $status]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {[info exists clock_dont_touch] && $clock_dont_touch} {
  hold_clock_tree
}
global_route -start_incremental
allow_hold_cells
# Slew and capacitance first, on the extracted wires that placement only estimated
if {"design" in $moves} {
  repair_design -slew_margin 5 -cap_margin 5
}
if {"timing" in $moves} {
  set setup_margin_eco [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 5}]
  set hold_margin_eco [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
  repair_timing -setup -setup_margin $setup_margin_eco -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin_eco -max_buffer_percent 5

  # Mend the hold misses that repair left with a delay cell at the load
  # t16's repair left u_smp_in.part_data[19]/SI at -13.4 ps at FF without
  # adding a cell (RSZ-0064), on a net that the port cells hold.
  set mended 0
  set hold_master [[ord::get_db] findMaster [lindex $hold_cells 1]]
  for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $hold_margin_eco -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    foreach end $ends {
      set pin [$end pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set load [sta::sta_to_db_pin $pin]
      lassign [[$load getInst] getLocation] x y
      insert_before_load $hold_master "eco_hold_$mended" "eco_hold_net_$mended" $load $x $y
      incr mended
    }
    puts [format "eco: hold round %d, %d delay cells in all, hold %.1f ps" $round $mended \
      [expr {1e12 * [sta::worst_slack_cmd min]}]]
  }
}
# Split the net of each pin that was over the slew limit on the extracted wires
# repair_design sees the ECO's nets through the incremental route's estimates,
# or through wire load models where it has none: on tb21 it reported "no
# estimated parasitics", repaired 3 nets with no new cell, and wire5912/A
# stayed at 329.6 ps against 320 ps, at the end of 137 um of M3 in the east
# channel from a BUFx16f. A buffer halfway between the net's driver and the
# pin halves the wire that each stage drives; the buffer is legalized below,
# and both nets are routed with the touched ones.
set split 0
if {[llength $split_pins]} {
  # As strong as the spine's repeaters, unless the settings name another
  set split_name [expr {[info exists eco_split_buffer] ? $eco_split_buffer : "BUFx16f_ASAP7_75t_SL"}]
  set split_master [[ord::get_db] findMaster $split_name]
  if {$split_master eq "NULL"} {
    error "eco: split buffer $split_name not found"
  }
  foreach name $split_pins {
    set load [sta::sta_to_db_pin [lindex [get_pins $name] 0]]
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
      error "eco: slew pin $name has no signal driver to split from"
    }
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    insert_before_load $split_master "eco_split_$split" "eco_split_net_$split" $load \
      [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    puts [format "eco: split %s, %s at (%.1f, %.1f) um" $name [$split_master getName] \
      [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
    incr split
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
      && [lindex [dict get $before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Unroute the nets of every cell that is new, resized or moved
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    $inst setPlacementStatus $status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: $touched nets unrouted"
global_route -end_incremental -allow_congestion
global_connect

# Leave the detailed route to a session of its own
# The router's peak on the partition (42 GB at 8 threads) does not fit beside
# the timing data and the extracted parasitics of both corners.
write_db [file join $build 6_eco_grt.odb]
report_stage 6_eco_grt $start
