# Scan flop swap

# Scan twin of a plain flop, or empty
# The SDFH cells keep D, CLK and QN of the DFFHQN cells and add SE and SI.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> size flavour]} {
    return SDFHx${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Find the enable
  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL"} {
    error "scan swap: the design has no scan_en port"
  }
  set enable [$enable_port getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
  }

  # Refuse flops without a twin
  # DFFHQx4 has Q where every scan flop has QN, so synthesis must keep it out.
  set plain {}
  set unscanned {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[scan_twin $name] ne ""} {
      lappend plain $inst
    } elseif {[regexp {^DFFHQx4} $name]} {
      error "scan swap: [$inst getName] is $name, which has no scan twin"
    } elseif {[regexp {^DFF} $name]} {
      lappend unscanned "[$inst getName] ($name)"
    }
  }

  # Replace each flop by its twin under the same name
  foreach inst $plain {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
  }

  puts "scan swap: [llength $plain] flops replaced by scan flops"
  foreach name $unscanned {
    puts "scan swap: left unscanned, no scan twin: $name"
  }
  return [llength $plain]
}
