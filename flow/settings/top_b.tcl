# Top settings, revision B

source [file join [file dirname [info script]] top_a.tcl]

# Partition views of revision B
if {![info exists ::env(PART_VIEWS)]} {
  set part_views [file join [file dirname $build] part_b]
}

# Floorplan
# The die loses its north 3%, and the channels narrow.
set channel 10.0

# Placement
# The placer picks its bin count in powers of two from the core area, and
# the reduced core falls just under the step that gives revision A 0.55 um bins.
# With 1.1 um bins the combine and the carrier merge left global placement
# 1.0 to 1.5 ns short, so the count is fixed (0.55 x 0.27 um bins).
set place_bin_count 2048
