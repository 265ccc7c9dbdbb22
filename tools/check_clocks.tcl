# Clock insertion and skew across the levels

# Read the environment
# BUILD, CHECK_DB and CHECK_SPEF name other files than the level's routed
# ones. CHECK_SPEF=estimate estimates the wires from placement instead, for a
# database with a tree and no routing.
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {part top}} {
  puts "check_clocks: LEVEL must be part or top"
  exit 1
}
set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set build [file normalize [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : [file join $root build $level]}]]
set database [file normalize [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $build 6_final.odb]}]]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : [file join $build 6_final.spef]}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set design [dict get {part froct_part top froct} $level]
set sdc [file join $root constraints $design.func.sdc]
set part_views [file normalize [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : [file join $root build part]}]]
set part_figures [file normalize [expr {[info exists ::env(PART_CLOCKS)] ? $::env(PART_CLOCKS) : [file join $root build part 6_final.clocks]}]]
set corners {slow SS fast FF}

# The clock wires' estimate layer of the level's settings, for a database
# without routing (clock_wire_layer, M5 unless set)
namespace eval settings [list source [file join $root flow settings ${level}_a_route.tcl]]
set clock_wire_layer [expr {[info exists settings::clock_wire_layer] ? $settings::clock_wire_layer : "M5"}]

# Limits
# Every path between the levels runs from a port register of one level to a
# port register of the other. Sign-off holds each level's port registers
# within 5% of the period of that level's own mean arrival, so the skew across
# the block is held to twice that. The partition's budgets count from its own
# mean and have no hold margin (-min 0), so its mean, seen through the top,
# may differ from the top's by no more than the hold uncertainty.
set period 888.8
set hold_uncertainty 10.0
set skew_limit [expr {0.10 * $period}]
set offset_limit $hold_uncertainty

set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]

# Liberty of one corner
proc liberty_files {tag corner} {
  global platform level part_views
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$date.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  lappend files $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x28.lib
  if {$level eq "top"} {
    lappend files [file join $part_views froct_part_$corner.lib]
  }
  return $files
}

# Rising-edge latency at a pin in ps, midway between early and late
# Taking the middle cancels the 5% derates, which would otherwise widen every
# spread by a tenth of the insertion.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      error "no clock arrives at [get_full_name $pin]"
    }
    lappend times [expr {[$path arrival] * 1e12}]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Measure one corner
# Each corner is timed in a session of its own, as in sign-off, so that no
# corner's libraries or parasitics leak into another's.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  source $platform/liberty_suppressions.tcl
  foreach file [liberty_files [dict get $corners $corner] $corner] {
    if {![file exists $file]} {
      error "no Liberty file $file"
    }
    read_liberty $file
  }
  read_db $database
  set ::clock_tree_built 1

  # Drop the driving cells at the partition
  # Its timing views are written without them, and at the top a trunk buffer
  # drives the clock pin. A BUFx2 on the clock port put p11's register mean
  # 47.5 ps after the views' insertion at SS (548.9 against 501.4 ps).
  if {$level eq "part"} {
    set file [open $sdc r]
    set kept [lsearch -all -inline -not -regexp [split [string map [list "\\\n" " "] [read $file]] "\n"] {^\s*set_driving_cell\M}]
    close $file
    set sdc $::env(CLOCK_RESULT).sdc
    set file [open $sdc w]
    puts $file [join $kept "\n"]
    close $file
  }
  read_sdc $sdc
  if {$level eq "part"} {
    file delete $sdc
  }
  source $platform/setRC.tcl
  if {$parasitics eq "estimate"} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
  }
  puts "check_clocks: [sta::format_time [sta::worst_slack_cmd max] 1] ps of setup slack at the $corner corner"

  # Sort the sinks
  # Clock gates are no sinks. At the top the partitions' clock pins are
  # measured apart, and their sinks come from the partition's own database.
  set macro_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macro_masters [$master getName]
      }
    }
  }
  set port [arrival [sta::get_port_pin [get_ports clk]]]
  set flops {}
  set memories {}
  set partitions {}
  set sinks [all_registers -clock [get_clocks clk] -clock_pins]

  # Refuse a database without a tree
  # The clock port then drives registers directly, and the propagated clock
  # gives nanoseconds of wire delay that would read as skew.
  set sink_names [lmap pin $sinks {get_full_name $pin}]
  set direct 0
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach pin [get_pins -of_objects [get_nets [$port_net getName]]] {
    if {[get_full_name $pin] in $sink_names} {
      incr direct
    }
  }
  if {$direct} {
    error "$direct register clock pins hang on the clock port's own net, so the database has no clock tree"
  }

  foreach pin $sinks {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "froct_part"} {
      continue
    }
    set time [expr {[arrival $pin] - $port}]
    if {$cell in $macro_masters} {
      lappend memories $time
    } else {
      lappend flops $time
    }
  }
  if {$level eq "top"} {
    foreach inst [get_cells * -filter "ref_name == froct_part"] {
      dict set partitions [get_full_name $inst] [expr {[arrival [get_pins [get_full_name $inst]/clk]] - $port}]
    }
  }
  if {![llength $flops]} {
    error "no register on clk"
  }

  # Write the figures of this corner
  set result [dict create flop_min [tcl::mathfunc::min {*}$flops] flop_max [tcl::mathfunc::max {*}$flops] \
    flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] flops [llength $flops] memories [llength $memories]]
  set all [concat $flops $memories]
  dict set result sink_min [tcl::mathfunc::min {*}$all]
  dict set result sink_max [tcl::mathfunc::max {*}$all]
  if {[llength $memories]} {
    dict set result memory_min [tcl::mathfunc::min {*}$memories]
    dict set result memory_max [tcl::mathfunc::max {*}$memories]
  }
  dict set result partitions $partitions
  set file [open $::env(CLOCK_RESULT) w]
  puts $file $result
  close $file
  exit 0
}

set failures 0
proc check {name script} {
  global failures
  puts -nonewline "check $name: "
  flush stdout
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL, $message"
    incr failures
  } else {
    puts "ok, $message"
  }
}

proc ps {value} {
  return [format "%.1f" $value]
}

# Check the inputs
check inputs {
  foreach file [list $database $sdc] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }
  if {$parasitics ne "estimate" && ![file exists $parasitics]} {
    error "no parasitics $parasitics"
  }
  if {$level eq "top" && ![file exists $part_figures]} {
    error "no partition figures $part_figures: run this check on the partition first"
  }
  format "%s with %s" $database [expr {$parasitics eq "estimate" ? "wires estimated from placement" : $parasitics}]
}
if {$failures} {
  exit 1
}

# Read the partition's figures
# The partition's own database gives the insertion from its clock pin to its
# sinks. Its Liberty gives one figure each way, and not the mean that the
# budgets count from.
if {$level eq "top"} {
  check partition_figures {
    set file [open $part_figures r]
    set part_clocks {}
    while {[gets $file line] >= 0} {
      if {![string match "#*" $line]} {
        append part_clocks $line "\n"
      }
    }
    close $file
    set source [dict get $part_clocks database]
    if {![file exists $source]} {
      error "$source, which the figures come from, is gone"
    }
    if {[file mtime $source] != [dict get $part_clocks database_time]} {
      error "$source changed after the figures were taken: run this check on the partition again"
    }
    format "from %s with %s" $source [dict get $part_clocks parasitics]
  }
  if {$failures} {
    exit 1
  }
}

# Measure every corner
set measured [dict create]
dict for {corner tag} $corners {
  puts "check_clocks: timing $design at the $corner corner"
  flush stdout
  close [file tempfile result]
  set broken [catch {
    exec env LEVEL=$level CLOCK_CORNER=$corner CLOCK_RESULT=$result BUILD=$build CHECK_DB=$database \
      CHECK_SPEF=$parasitics PART_VIEWS=$part_views [info nameofexecutable] -threads $threads -no_splash \
      -exit [info script] >@ stdout 2>@ stderr
  }]
  set file [open $result r]
  set figures [read $file]
  close $file
  file delete $result
  check measure_$corner {
    if {$broken} {
      error "the $corner session stopped, with the message printed above it"
    }
    dict set measured $corner $figures
    format "%d registers and %d memories on clk" [dict get $figures flops] [dict get $figures memories]
  }
}
if {$failures} {
  puts "check_clocks: $failures of the checks failed"
  exit 1
}

if {$level eq "part"} {
  # Judge the partition's own spread
  # The block's spread can be no smaller than a partition's own.
  dict for {corner figures} $measured {
    check insertion_$corner {
      set skew [expr {[dict get $figures sink_max] - [dict get $figures sink_min]}]
      set text [format "clock pin to sinks %s to %s ps, registers %s to %s ps (mean %s ps)" \
        [ps [dict get $figures sink_min]] [ps [dict get $figures sink_max]] [ps [dict get $figures flop_min]] \
        [ps [dict get $figures flop_max]] [ps [dict get $figures flop_mean]]]
      if {[dict get $figures memories]} {
        append text [format ", memories %s to %s ps" [ps [dict get $figures memory_min]] [ps [dict get $figures memory_max]]]
      }
      if {$skew > $skew_limit} {
        error "$text, skew [ps $skew] ps, more than the block's [ps $skew_limit] ps"
      }
      format "%s, skew %s ps, at most %s ps" $text [ps $skew] [ps $skew_limit]
    }
  }

  # Write the figures for the top
  set file [open [file rootname $database].clocks w]
  puts $file "# generated by tools/check_clocks.tcl"
  puts $file [list database $database]
  puts $file [list database_time [file mtime $database]]
  puts $file [list parasitics $parasitics]
  dict for {corner figures} $measured {
    puts $file [list $corner $figures]
  }
  close $file
  puts "check_clocks: figures for the top in [file rootname $database].clocks"
} else {
  dict for {corner figures} $measured {
    if {![dict exists $part_clocks $corner]} {
      check block_$corner {
        error "the partition figures have no $corner corner"
      }
      continue
    }
    set part [dict get $part_clocks $corner]
    set pins [dict get $figures partitions]

    # Judge the top's own spread
    check top_$corner {
      set skew [expr {[dict get $figures sink_max] - [dict get $figures sink_min]}]
      set text [format "clock port to registers %s to %s ps (mean %s ps), skew %s ps" [ps [dict get $figures sink_min]] \
        [ps [dict get $figures sink_max]] [ps [dict get $figures flop_mean]] [ps $skew]]
      if {$skew > $skew_limit} {
        error "$text, more than the block's [ps $skew_limit] ps"
      }
      format "%s, at most %s ps" $text [ps $skew_limit]
    }

    # List each partition
    dict for {name time} $pins {
      puts [format "check_clocks: %s %s, clock pin %s ps, sinks %s to %s ps, register mean %s ps" $corner $name [ps $time] \
        [ps [expr {$time + [dict get $part sink_min]}]] [ps [expr {$time + [dict get $part sink_max]}]] \
        [ps [expr {$time + [dict get $part flop_mean]}]]]
    }

    # Compare each partition's mean arrival with the top's
    check partitions_$corner {
      if {[dict size $pins] != 8} {
        error "[dict size $pins] partitions, expected 8"
      }
      set offsets {}
      set worst ""
      dict for {name time} $pins {
        set offset [expr {$time + [dict get $part flop_mean] - [dict get $figures flop_mean]}]
        lappend offsets $offset
        if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
          set worst [list $name $offset]
        }
      }
      set pin_times [dict values $pins]
      set text [format "clock pins at %s to %s ps, partitions' register means %s to %s ps off the top's (worst %s)" \
        [ps [tcl::mathfunc::min {*}$pin_times]] [ps [tcl::mathfunc::max {*}$pin_times]] \
        [ps [tcl::mathfunc::min {*}$offsets]] [ps [tcl::mathfunc::max {*}$offsets]] [lindex $worst 0]]
      if {abs([lindex $worst 1]) > $offset_limit} {
        error "$text, more than [ps $offset_limit] ps either way"
      }
      format "%s, at most %s ps either way" $text [ps $offset_limit]
    }

    # Combine the levels
    check block_$corner {
      set low [dict get $figures sink_min]
      set high [dict get $figures sink_max]
      dict for {name time} $pins {
        set low [expr {min($low, $time + [dict get $part sink_min])}]
        set high [expr {max($high, $time + [dict get $part sink_max])}]
      }
      set skew [expr {$high - $low}]
      set text [format "insertion %s to %s ps over the top and %d partitions, skew %s ps" [ps $low] [ps $high] \
        [dict size $pins] [ps $skew]]
      if {$skew > $skew_limit} {
        error "$text, more than [ps $skew_limit] ps"
      }
      format "%s, at most %s ps" $text [ps $skew_limit]
    }
  }
}

if {$failures} {
  puts "check_clocks: $failures of the checks failed"
  exit 1
}
puts "check_clocks: all checks passed"
