# Placed database checks

set level $::env(LEVEL)
set build $::env(BUILD)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/4_place.odb"}]
set design [dict get {part froct_part top froct} $level]
set sdc constraints/$design.$mode.sdc
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Read the slow corner of every flavour
suppress_message STA 1212
suppress_message ORD 2056
puts "check: $design, $database, $sdc"
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {L R SL} {
  foreach name {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name $flavour]
  }
}
foreach memory {fakeram_256x128 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
if {$level eq "top"} {
  read_liberty build/part/froct_part_slow.lib
}
read_db $database
set block [ord::get_db_block]

# Read the constraints, with every warning fatal
sta::redirect_string_begin
set broken [catch {read_sdc $sdc} message]
set said [string trim [sta::redirect_string_end]]
if {$broken} {
  fail "$sdc stops: $message"
}
if {$said ne ""} {
  fail "$sdc reads with messages:\n$said"
}

# Look for unconstrained endpoints, unclocked registers and loops
# OpenSTA passes no clock through a clock gate whose test enable is held high,
# so the shift mode's gated registers would show here without a fault.
if {$mode eq "func"} {
  sta::redirect_string_begin
  check_setup -verbose
  set said [string trim [sta::redirect_string_end]]
  if {$said ne ""} {
    fail "check_setup in $mode:\n$said"
  }
}
puts "check: constraints done"

# The layout checks are the same in every mode
if {$mode ne "func"} {
  if {$failures} {
    puts "check: $failures failed"
    exit 1
  }
  puts "check: $design $mode passed"
  exit 0
}

# Check the placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
puts "check: placement done"

# Check every macro's place
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_corners
    lassign $other_corners xa ya xb yb
    if {[$box xMin] < $xb && $xa < [$box xMax] && [$box yMin] < $yb && $ya < [$box yMax]} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name $corners]
}
puts "check: [llength $macros] macros done"

# Check that every supply pin is on a supply net of its kind
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$loose < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr loose
    }
  }
}
if {$loose >= 10} {
  fail "$loose supply pins are not on a supply net"
}

# Check that each supply grid is in one piece
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} connected] || $connected != 1} {
    fail "supply net [$net getName] is not connected: $connected"
  }
}
puts "check: supplies done"

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: $design $mode passed"
