# Placed design with one macro reaching below the core

# Open the placed design
source [file join [file dirname [info script]] ../../flow/lib/setup.tcl]
read_db $::env(CHECK_DB)

# Find the lowest macro
set lowest {}
foreach inst [all_macros] {
  if {$lowest eq {} || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} { set lowest $inst }
}

# Move it one grid step below the core's bottom edge
# The database moves no FIRM instance, so the macro is released for the move and fixed again after it.
set grid [[ord::get_db_tech] getManufacturingGrid]
set edge [[[ord::get_db_block] getCoreArea] yMin]
lassign [$lowest getLocation] x y
$lowest setPlacementStatus PLACED
$lowest setLocation $x [expr {$y - ([[$lowest getBBox] yMin] - $edge) - $grid}]
$lowest setPlacementStatus FIRM

# Save the damaged copy
write_db $::env(CASE_DB)
puts "case: moved [$lowest getName] to [microns [[$lowest getBBox] yMin]] um, below the core edge at [microns $edge] um"
