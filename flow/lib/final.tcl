# Final stage

source [file join [file dirname [info script]] setup.tcl]
load_stage_corners 6_route
set ::clock_tree_built 1
read_scan_constraints
set_propagated_clock [all_clocks]

# Write the database, the DEF for streaming and the netlist, before any extraction
global_connect
write_def $build/6_final.def
write_verilog $build/6_final.v
save_stage 6_final

# Report timing from extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
report_tns > $reports/final.txt
report_wns >> $reports/final.txt
report_worst_slack -max >> $reports/final.txt
report_worst_slack -min >> $reports/final.txt
report_design_area >> $reports/final.txt
foreach line [split [exec grep -E "^(tns|wns|worst slack|Design area)" $reports/final.txt] "\n"] { puts "final: $line" }
