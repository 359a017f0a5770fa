# Global placement stage

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_pdn
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Place timing-driven, and routability-driven so that the channel mouths between macros stay open
global_placement -density $placement_density -timing_driven -routability_driven

# Connect the supplies of the buffers that timing-driven placement keeps
global_connect

save_stage 4_gplace
