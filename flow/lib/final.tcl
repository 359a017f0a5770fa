# Final stage

source [file join [file dirname [info script]] setup.tcl]
load_stage_corners 6_eco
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

# Report the paths that the plan budgets: macro read paths and the decide stage
set handle [open $reports/final_paths.txt w]
foreach {label from to} {
  "two-port macro read"     {u_dt*.u_macro u_ct*.u_macro u_fb*.u_macro} {}
  "single-port macro read"  {u_pt*.u_macro} {}
  "decide stage"            {u_dt*.a_rdata* u_decision.u_engine.u_slot8.* u_decision.u_engine.u_record8.*} {u_decision.u_engine.*}
} {
  set arguments [list -from [get_cells $from]]
  if {$to ne ""} { lappend arguments -to [get_cells $to] }
  set path [lindex [find_timing_paths {*}$arguments -path_delay max -corner slow] 0]
  if {$path eq ""} { flow_fail "no $label path found" }
  set line [format "%-24s worst setup slack %7.3f ns at %s" $label [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
  puts $handle $line
  puts "final: $line"
}
close $handle
