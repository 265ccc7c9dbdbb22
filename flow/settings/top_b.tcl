# Top settings, revision B

source [file join [file dirname [info script]] top_a.tcl]

# Partition views of revision B
if {![info exists ::env(PART_VIEWS)]} {
  set part_views [file join [file dirname $build] part_b]
}

# Floorplan
# The die loses its north 3%, and the channels narrow.
set channel 10.0
