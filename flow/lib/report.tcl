# Placed timing report for one mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(REPORT_MODE)
load_stage 5_place
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

set report $reports/timing_placed_$mode.txt
puts "report: $mode at the slow corner with 5% derates and 0.25 ns setup uncertainty"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
foreach line [split [exec grep -E "^(tns|wns|worst slack|Design area)" $report] "\n"] { puts "report: $mode $line" }
