# Fill, hand-off files and GDS

source [file join [file dirname [info script]] setup.tcl]
source [file join $scripts corners.tcl]

# Take the ECO's database, or the routed one where FINAL_SOURCE names it
set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "6_eco"}]
read_corners
read_stage $source.odb
puts "final: from $source.odb"
set block [ord::get_db_block]
set start [clock seconds]

# Fill the rows
filler_placement $fill_cells
check_placement -verbose

# Connect every supply pin
# global_connect leaves cells that are dont_touch alone, and the tree is held
# from the tree stage on (hold_clock_tree): t11 and p9 reached sign-off with
# 5,746 and 5,902 tree cells' supply pins on no net. The hold is released
# here, and the stage stops if any supply pin is still unconnected.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "final: [llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
}

# Write the database, DEF and netlist
# Taps and fill have no function and stay out of the netlist.
write_db [file join $build 6_final.odb]

# Check the partitions' trunk
if {[info exists block_master]} {
  source [file join $scripts block_trunk.tcl]
  block_trunk_check
}
write_def [file join $build 6_final.def]
set physical [lsort -unique [lmap inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  expr {[regexp {^(TAPCELL|FILLER|DECAP)} $name] ? $name : [continue]}
}]]
write_verilog -remove_cells $physical [file join $build 6_final.v]

# Time the final wires
# The constraints follow the extraction, as in the ECO (eco.tcl).
extract_routed [file join $build 6_final.spef]
read_clocked_constraints
report_stage 6_final $start
report_clock_skew -setup > [file join $build 6_final.skew.rpt]
report_clock_skew -hold >> [file join $build 6_final.skew.rpt]
report_clock_latency >> [file join $build 6_final.skew.rpt]

# Stream the GDS
# The layout tool reads the LEFs from paths relative to the DEF's folder.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory $memories {
  lappend lefs $platform/lef/$memory.lef
}
set gds_files [lmap flavour $flavours {file join $platform gds asap7sc7p5t_28_${flavour}_220121a.gds}]
if {$level eq "top"} {
  lappend lefs [file join $part_views froct_part.lef]
  lappend gds_files [file join $part_views 6_final.gds]
}
set tech [file join $build klayout.lyt]
exec $::env(PYTHON_EXE) $flow_home/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $tech --lef-files {*}$lefs --reference-dir $build
exec env GDS_ALLOW_EMPTY=fakeram.* klayout -zz -rd design_name=$design -rd in_def=[file join $build 6_final.def] \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=[file join $build 6_final.gds] \
  -rd tech_file=$tech -rd layer_map= \
  -r $flow_home/util/def2stream.py >& [file join $build 6_final.gds.log]
puts "final: 6_final.gds written in [expr {[clock seconds] - $start}] s"
stage_picture 6_final
