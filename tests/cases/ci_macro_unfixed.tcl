# Placed design with one macro no longer fixed

# Open the placed design
source [file join [file dirname [info script]] ../../flow/lib/setup.tcl]
read_db $::env(CHECK_DB)

# Release the first macro to the placer
set macro [lindex [all_macros] 0]
$macro setPlacementStatus PLACED

# Save the damaged copy
write_db $::env(CASE_DB)
puts "case: set [$macro getName] to [$macro getPlacementStatus]"
