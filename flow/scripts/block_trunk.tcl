# Partition clock trunk and delayed register tree
# The partitions' clock pins come off the top's tree before it is built, and
# get a trunk of their own from the clock port, so that they are clocked as
# early as the die allows. The top's registers then hang behind a delay chain
# at the root of their tree, so that they arrive with the partitions' own
# registers: at the mean arrival at the partitions' clock pins plus the
# partition's internal insertion delay, as its slow timing view gives it.
# Both trees are buffers only, so the balance holds at the fast corner too.
#
# Settings: block_master, block_clock_port (the partition's clock pin and the
# top's clock port share the name), clock_root_buffer, clock_delay_cell,
# block_trunk_cell (the trunk's buffer, clock_root_buffer unless set).

# Clock-tree insertion of the partition's slow view, middle of its range, in ps
proc block_insertion {lib_file} {
  set handle [open $lib_file r]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "block trunk: no ${kind}_clock_tree_path in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Mean rising arrival over pins, in ps
# Pins that no clock reaches, such as registers whose clock is held in this
# mode, are left out.
proc block_trunk_mean {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      set total [expr {$total + [$path arrival] * 1e12}]
      incr count
    }
  }
  if {$count == 0} {
    error "block trunk: no clock arrives at any of [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# Take the partitions' clock pins off the port's net, before the tree is built
proc block_trunk_detach {} {
  global block block_master block_clock_port block_trunk_pins
  set block_trunk_pins {}
  set port_net [[$block findBTerm $block_clock_port] getNet]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    set iterm [$inst findITerm $block_clock_port]
    if {$iterm eq "NULL" || [$iterm getNet] ne $port_net} {
      error "block trunk: [$inst getName]/$block_clock_port is not on the net of port $block_clock_port"
    }
    $iterm disconnect
    lappend block_trunk_pins $iterm
  }
  if {![llength $block_trunk_pins]} {
    error "block trunk: no $block_master instance"
  }
  puts "block trunk: [llength $block_trunk_pins] partition clock pins taken off the tree"
}

# Hang the partitions' pins on a trunk of their own from the port
# The trunk is a binary tree over the columns of clock pins, one buffer a
# column between its pins and one at the midpoint of each pair of subtrees,
# with repeaters spaced evenly along every edge, so that every pin sees the
# same buffers and wire. Its cells and nets are held from repair from the
# start, since repair_clock_nets and the wire cap split the two halves
# differently in t11 (the four columns arrived 62 ps apart). The tree builder
# was not used for it: a second clock_tree_synthesis in one session stops
# with CTS-0065, and as the first it put four partitions on each leaf buffer.
proc block_trunk_build {} {
  global block block_clock_port block_trunk_pins clock_root_buffer block_trunk_serial block_trunk_segment
  set block_trunk_serial 0
  set segment [expr {[info exists block_trunk_segment] ? $block_trunk_segment : 100.0}]

  # Columns of pins, by x
  set columns {}
  foreach iterm [lsort -command block_trunk_by_x $block_trunk_pins] {
    lassign [$iterm getAvgXY] found x y
    if {![llength $columns] || abs($x - [lindex $columns end 0]) > 20000} {
      lappend columns [list $x [list $iterm]]
    } else {
      lassign [lindex $columns end] column_x pins
      lset columns end [list $column_x [concat $pins [list $iterm]]]
    }
  }
  set column_count [llength $columns]
  if {$column_count & ($column_count - 1)} {
    error "block trunk: $column_count pin columns, not a power of two"
  }

  # Leaf buffers, at the middle of their column's pins
  set nodes {}
  foreach column $columns {
    lassign $column x pins
    set total 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set total [expr {$total + $pin_y}]
    }
    set y [expr {int($total / [llength $pins])}]
    set input [block_trunk_buffer [expr {int($x)}] $y $pins]
    lappend nodes [list [expr {int($x)}] $y $input]
  }

  # Pair up to one node
  while {[llength $nodes] > 1} {
    set upper {}
    foreach {left right} $nodes {
      set x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
      set y [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
      set loads {}
      foreach child [list $left $right] {
        lappend loads [block_trunk_edge $x $y {*}$child $segment]
      }
      set input [block_trunk_buffer $x $y $loads]
      lappend upper [list $x $y $input]
    }
    set nodes $upper
  }

  # Root at the port
  lassign [port_location $block_clock_port] x y
  set root_input [block_trunk_buffer $x $y [list [block_trunk_edge $x $y {*}[lindex $nodes 0] $segment]]]
  $root_input connect [[$block findBTerm $block_clock_port] getNet]

  # Hold the trunk from repair
  foreach inst [$block getInsts] {
    if {[string match block_trunk_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
  }
  puts "block trunk: $column_count columns, $block_trunk_serial buffers, repeaters at most $segment um apart"
}

# Repeaters along the edge from a parent at (x0, y0) to a child node
# The edge runs in x first, then in y. Returns the input that the parent drives.
proc block_trunk_edge {x0 y0 x1 y1 input segment} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set repeaters [expr {max(0, int(ceil($length / 1000.0 / $segment)) - 1)}]
  for {set index $repeaters} {$index >= 1} {incr index -1} {
    set distance [expr {$length * $index / ($repeaters + 1)}]
    if {$distance <= abs($dx)} {
      set x [expr {$x0 + ($dx < 0 ? -$distance : $distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($distance - abs($dx))}]
    }
    set input [block_trunk_buffer [expr {int($x)}] [expr {int($y)}] [list $input]]
  }
  return $input
}

# Check that every partition's clock pin sees the same trunk
# Each pin's path back to the port must pass the same number of cells, all of
# them the trunk's buffers or the balance's delay cells.
proc block_trunk_check {} {
  global block block_master block_clock_port
  set paths [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    set net [[$inst findITerm $block_clock_port] getNet]
    set cells {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength $cells] > 64} {
        error "block trunk: the clock path of [$inst getName] does not reach the port"
      }
      set cell [$driver getInst]
      lappend cells [$cell getName]
      if {![regexp {^(block_trunk|clock_delay)_} [$cell getName]]} {
        error "block trunk: [$cell getName] ([[$cell getMaster] getName]) is on the trunk of [$inst getName]"
      }
      set net [[$cell findITerm A] getNet]
    }
    dict set paths [$inst getName] $cells
  }
  set depths [lsort -unique -integer [lmap {name cells} $paths {llength $cells}]]
  if {[llength $depths] != 1} {
    error "block trunk: the partitions' clock pins see [join $depths {, }] cells"
  }
  puts "block trunk: [dict size $paths] partition clock pins, each behind $depths trunk cells"
}

proc block_trunk_by_x {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# A trunk buffer at (x, y) driving loads; returns its input pin
# The trunk's cell is block_trunk_cell where the settings name one, else the
# tree's root buffer.
proc block_trunk_buffer {x y loads} {
  global block clock_root_buffer block_trunk_serial block_trunk_cell
  set master [[ord::get_db] findMaster [expr {[info exists block_trunk_cell] ? $block_trunk_cell : $clock_root_buffer}]]
  set name "block_trunk_$block_trunk_serial"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  incr block_trunk_serial
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return [$buffer findITerm A]
}

# Location of a port's first pin, in database units, inside the core
proc port_location {name} {
  global block
  set core [$block getCoreArea]
  foreach bpin [[$block findBTerm $name] getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min([$core xMax], $x))}]
    set y [expr {max([$core yMin], min([$core yMax], $y))}]
    return [list $x $y]
  }
  error "block trunk: port $name has no pin"
}

# Delay the earlier side at the port
# A chain of delay cells goes between the port's net and either the register
# tree or the partitions' trunk, whichever is early, so that the top's
# registers arrive at the partitions' pins plus the internal insertion.
proc block_trunk_balance {lib_file} {
  global block block_clock_port block_master clock_delay_cell block_trunk_chain
  set block_pins {}
  set register_pins {}
  foreach pin [all_registers -clock [get_clocks $block_clock_port] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $block_master} {
      lappend block_pins $pin
    } else {
      lappend register_pins $pin
    }
  }
  set internal [block_insertion $lib_file]
  estimate_parasitics -placement
  set pin_mean [block_trunk_mean $block_pins]
  set register_mean [block_trunk_mean $register_pins]
  puts [format "block trunk: %d partition pins at %.1f ps, internal %.1f ps, %d top register pins at %.1f ps" \
    [llength $block_pins] $pin_mean $internal [llength $register_pins] $register_mean]

  # The side to delay: the trunk's root, or every other load of the port's net
  set port_net [[$block findBTerm $block_clock_port] getNet]
  set loads {}
  set delay_trunk [expr {$register_mean > $pin_mean + $internal}]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set on_trunk [string match block_trunk_* [[$iterm getInst] getName]]
    if {$on_trunk == $delay_trunk} {
      lappend loads $iterm
    }
  }
  if {$delay_trunk} {
    set pins $block_pins
    set start $pin_mean
    set target [expr {$register_mean - $internal}]
  } else {
    set pins $register_pins
    set start $register_mean
    set target [expr {$pin_mean + $internal}]
  }
  puts [format "block trunk: delaying the %s from %.1f to %.1f ps" \
    [expr {$delay_trunk ? "partitions' trunk" : "register tree"}] $start $target]
  lassign [port_location $block_clock_port] x y
  set master [[ord::get_db] findMaster $clock_delay_cell]
  set block_trunk_chain 0

  # Add cells one measured step at a time
  # After the first batch, cells go in one at a time with the last cell's own
  # delay as the step. The first cell also takes the tree off the port net,
  # so it adds less than the rest: in t15g's tree stage it added 12.9 ps and
  # the next three 65.5 ps, and the average step left the register tree
  # 29.4 ps past its target.
  set reached $start
  set step 25.0
  while {1} {
    set count [expr {int(floor(($target - $reached) / $step + 0.5))}]
    if {$count <= 0} {
      break
    }
    set count [expr {$block_trunk_chain == 0 ? max(1, int(0.7 * $count)) : 1}]
    set before $reached
    for {set index 0} {$index < $count} {incr index} {
      set net [clock_buffer_between $master clock_delay $block_trunk_chain $x $y $port_net $loads]
      set loads [list [[[$net getFirstOutput] getInst] findITerm A]]
      incr block_trunk_chain
    }
    estimate_parasitics -placement
    set reached [block_trunk_mean $pins]
    set step [expr {max(1.0, ($reached - $before) / $count)}]
    puts [format "block trunk: %d delay cells, now at %.1f ps" $block_trunk_chain $reached]

    # Take the last cell out again where it overshoots by more than it gained
    if {$count == 1 && $reached - $target > $target - $before} {
      set cell [$block findInst "clock_delay_[expr {$block_trunk_chain - 1}]"]
      set output [[$cell findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $cell} {
          $iterm disconnect
          $iterm connect $port_net
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      incr block_trunk_chain -1
      estimate_parasitics -placement
      set reached [block_trunk_mean $pins]
      puts [format "block trunk: last cell taken out, %d delay cells, now at %.1f ps" $block_trunk_chain $reached]
      break
    }
    if {$block_trunk_chain > 60} {
      error "block trunk: 60 delay cells do not reach the target"
    }
  }
}

# A hardened partition at the top has a trunk of its own and is no leaf's
# sink; memories in a partition are sinks like registers.
proc clock_leaf_block {inst} {
  global block_master
  return [expr {[info exists block_master] && [[$inst getMaster] getName] eq $block_master}]
}

# A leaf net drives only sinks, so that delaying its buffer moves no other branch
proc clock_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_leaf_block $inst] || [regexp {^(BUF|HB|ICG|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Put a clock buffer between a net and some of its sinks
# The buffer and its output net are named PREFIX_N and PREFIX_net_N. Returns
# the output net.
proc clock_buffer_between {master prefix serial x y net sinks} {
  global block
  set cell [odb::dbInst_create $block $master "${prefix}_$serial"]
  set output [odb::dbNet_create $block "${prefix}_net_$serial"]
  $output setSigType CLOCK
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# The same, with N counted across the leaves' edits
proc clock_buffer_sinks {master prefix x y net sinks} {
  global clock_leaf_serial
  if {![info exists clock_leaf_serial]} {
    set clock_leaf_serial 0
  }
  return [clock_buffer_between $master $prefix [incr clock_leaf_serial] $x $y $net $sinks]
}

# Give the sinks of a clock net that also feeds cells of the tree a buffer of
# their own, a copy of the net's driver at the sinks' centre, so that they
# become a leaf that clock_leaf_balance can delay. The tree builder leaves
# such nets where a cluster's buffer also drives the next level, and a
# memory bank's gate drives its memories beside the registers' tree.
proc clock_leaf_split {clock} {
  global clock_delay_cell
  set nets [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[clock_leaf_block $inst] || [regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getFirstOutput] eq "NULL" || [clock_leaf_net $net]} {
      continue
    }
    dict lappend nets $net $iterm
  }
  set sinks 0
  dict for {net iterms} $nets {
    set driver [[[$net getFirstOutput] getInst] getMaster]
    set master [expr {[regexp {^BUF} [$driver getName]] ? $driver : [[ord::get_db] findMaster $clock_delay_cell]}]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    clock_buffer_sinks $master clock_leaf_split [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net $iterms
    incr sinks $count
  }
  estimate_parasitics -placement
  puts "clock leaves: [dict size $nets] nets that also feed the tree give their $sinks sinks a buffer of their own"
}

# Give the port registers leaves of their own
# Sign-off holds the registers at the ports within 5% of the period of their
# mean arrival, and a leaf balanced by its mean can leave the few port
# registers on it well off it (t11: the west input registers up to 51.2 ps
# early at SS). The port registers of each leaf that also clocks others are
# cut off onto a copy of the leaf's buffer, driven from the same net, so that
# clock_leaf_balance evens them out on their own.
# The registers that the ports of the patterns reach, as a dict of names
proc clock_port_registers {patterns} {
  set registers [dict create]
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
      } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
      }
      foreach pin $pins {
        if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
          dict set registers [get_full_name $cell] 1
        }
      }
    }
  }
  return $registers
}

proc clock_port_leaves {clock patterns} {
  set registers [clock_port_registers $patterns]
  set nets [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[clock_leaf_block $inst] || ![dict exists $registers [$inst getName]]} {
      continue
    }
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  set added 0
  dict for {name iterms} $nets {
    set net [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == [llength $iterms]} {
      continue
    }
    set leaf [$driver getInst]
    lassign [clock_sinks_centre $iterms] x y
    clock_buffer_sinks [$leaf getMaster] clock_port_leaf $x $y [[$leaf findITerm A] getNet] $iterms
    incr added
  }
  estimate_parasitics -placement
  puts "clock leaves: [dict size $registers] port registers, $added leaves of their own cut off"
}

# Give each memory a leaf buffer of its own beside its clock pin
# A bank's gate reaches its memories over one leaf net along the row of
# macros, whose wire put 150 ps between the first and the last memory of a
# leaf (run p7's trial tree, estimated on M5). A buffer at each pin takes the
# macro's pin load off the long wire, and makes each memory a leaf that
# clock_leaf_balance can delay on its own.
proc clock_memory_split {clock} {
  set split 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [clock_leaf_block $inst]} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads 0
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        incr loads
      }
    }
    if {$loads < 2} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      continue
    }
    set box [$iterm getBBox]
    clock_buffer_sinks $master clock_memory_leaf [expr {[$box xMin] - [$master getWidth]}] [$box yMin] $net [list $iterm]
    incr split
  }
  estimate_parasitics -placement
  puts "clock leaves: $split memories get a leaf buffer of their own"
}

# Leaves of a clock: a dict from each leaf driver's name to its sink pins,
# where the driver's master matches the pattern and its net drives only
# sinks (partitions at the top are no leaf's sinks)
proc clock_leaves {clock pattern} {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[clock_leaf_block [$iterm getInst]]} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp $pattern [[$inst getMaster] getName]] || ![clock_leaf_net $net]} {
      continue
    }
    dict lappend leaves [$inst getName] $pin
  }
  return $leaves
}

# Even out the leaves of the register tree
# The tree builder's leaves reach their registers over unequal wires (the
# spine is long and thin, and long-wire repair adds buffers to some), so its
# register arrivals spread by about 250 ps. Each leaf buffer whose registers
# arrive early gets delay cells at its input, up to the given quantile of the
# leaves' mean arrivals; later leaves keep their place.
proc clock_leaf_balance {clock quantile} {
  global block clock_delay_cell
  set master [[ord::get_db] findMaster $clock_delay_cell]
  for {set round 0} {$round < 3} {incr round} {
    # Leaves: buffers and clock gates that drive register and memory clock pins
    set leaves [clock_leaves $clock {^(BUF|ICG)}]
    set means [dict create]
    dict for {name pins} $leaves {
      dict set means $name [block_trunk_mean $pins]
    }
    # The target is set once, and the first round goes four fifths of the way,
    # since each cell also loads the net ahead of it
    if {$round == 0} {
      set sorted [lsort -real [dict values $means]]
      set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
      set per_cell 22.0
    }
    set share [expr {$round == 0 ? 0.8 : 1.0}]
    set added 0
    dict for {name mean} $means {
      # Port registers' leaves may be held ahead of the others (clock_port_offset)
      set leaf_target $target
      if {[string match clock_port_leaf_* $name] && [info exists ::clock_port_offset]} {
        set leaf_target [expr {$target + $::clock_port_offset}]
      }
      set count [expr {int(floor($share * ($leaf_target - $mean) / $per_cell + 0.5))}]
      if {$count <= 0} {
        continue
      }
      set leaf [$block findInst $name]
      # A clock gate's copy is a leaf too (flow/scripts/clock_gates.tcl)
      set input [$leaf findITerm [expr {[regexp {^ICG} [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
      set source [$input getNet]
      lassign [$leaf getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set source [clock_buffer_sinks $master clock_leaf_delay $x $y $source [list $input]]
        incr added
      }
    }
    estimate_parasitics -placement
    set spread {}
    dict for {name pins} $leaves {
      lappend spread [block_trunk_mean $pins]
    }
    set spread [lsort -real $spread]
    puts [format "clock leaves: round %d, %d leaves, target %.1f ps, %d delay cells, leaf means now %.1f to %.1f ps" \
      $round [dict size $leaves] $target $added [lindex $spread 0] [lindex $spread end]]
  }
}
