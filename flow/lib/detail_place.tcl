# Repair and detailed placement stage

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_spares
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Buffer for slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
if {[catch {check_placement -verbose} message]} { flow_fail "illegal placement: $message" }

# Fix the spare gates and tie cells where they were legalized
# Later legalization then moves their neighbours instead, which in run r29 had spread a cluster over 73 um. The
# spare flip-flops stay movable, since repair may resize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_c* [$inst getName]] && [$inst isDoNotTouch]} { $inst setPlacementStatus FIRM }
}

# Connect the new buffers' supplies and check the grid with every cell on it
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    flow_fail "the $net grid does not pass check_power_grid: $message"
  }
}

save_stage 5_place
write_def $build/5_place.def
