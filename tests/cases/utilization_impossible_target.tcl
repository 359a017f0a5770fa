# Floorplan settings with a utilization target that no routed design of this outline can meet
# expect: misses the target 95.0%

# Ask for 95% within half a point, while the macros alone fill a third of the core
source flow/galley_frc/settings.tcl
set planned_utilization 95.0
set utilization_tolerance 0.5
