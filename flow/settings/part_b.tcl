# Partition settings, revision B

source [file join [file dirname [info script]] part_a.tcl]

# Floorplan
# The width is derived at revision A's utilization, so only the height shrinks.
set target_utilization 0.48
