# Placed design with one macro on top of another

# Open the placed design
source [file join [file dirname [info script]] ../../flow/lib/setup.tcl]
read_db $::env(CHECK_DB)

# Move the second macro onto the first
# The database moves no FIRM instance, so the macro is released for the move and fixed again after it.
lassign [all_macros] first second
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM

# Save the damaged copy
write_db $::env(CASE_DB)
puts "case: moved [$second getName] onto [$first getName]"
