# Placed design with one macro off the manufacturing grid

# Open the placed design
source [file join [file dirname [info script]] ../../flow/lib/setup.tcl]
read_db $::env(CHECK_DB)

# Shift the first macro east by one database unit
# The database moves no FIRM instance, so the macro is released for the move and fixed again after it.
set macro [lindex [all_macros] 0]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 1}] $y
$macro setPlacementStatus FIRM

# Save the damaged copy
write_db $::env(CASE_DB)
puts "case: shifted [$macro getName] by 1 database unit to ([microns [expr {$x + 1}]], [microns $y])"
