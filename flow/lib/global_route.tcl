# Global routing stage

source [file join [file dirname [info script]] setup.tcl]
load_stage_corners 6_cts
set ::clock_tree_built 1
read_scan_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Route with the block's layer adjustments
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: after global routing, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Repair from the routed parasitics, rerouting only the nets that repair and legalization changed. The macros'
# clock pins move first, so that setup and hold repair see the final clock arrivals.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
source $::env(ECO_TCL)
hold_clock_nets 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
hold_clock_nets 0

# Move the observation taps behind the macro pins' buffers, then repair the nets that they join
source [file join [file dirname [info script]] observe_taps.tcl]
estimate_parasitics -placement
repair_design

# Diodes at the macro pins (macro_diodes.tcl), once the repairs before the route from scratch have set its pins
# and legalization has placed their cells
detailed_placement
source [file join [file dirname [info script]] macro_diodes.tcl]
place_macro_diodes macro_diode
if {[catch {check_placement -verbose} message]} { flow_fail "illegal placement: $message" }
global_connect
check_macro_diodes "before global routing"

# Route again from scratch, because an incremental route after hold repair ran over 25 minutes, and stop on
# overflow rather than search on
file delete $reports/congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
if {[file exists $reports/congestion.rpt]} {
  set handle [open $reports/congestion.rpt]
  set overflow [llength [lsearch -all [split [read $handle] "\n"] "violation type:*"]]
  close $handle
  if {$overflow} { flow_fail "global routing after repair leaves $overflow gcells over capacity, see $reports/congestion.rpt" }
}
estimate_parasitics -global_routing
puts "route: after repair, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Split the clock nets that the routed wires slowed, once every net has routed parasitics. Split before this
# route, run r09 missed DT1's and DT3's clock nets: the repair had lifted those macros' clock pins onto longer tree
# nets whose parasitics were not yet estimated, and sign-off read 0.94 ns of slew at DT1's clock pins.
global_route -start_incremental
split_clock_nets route_split $clock_slew_target $clock_split_buffer $clock_split_radius
detailed_placement
place_macro_diodes macro_diode
global_route -end_incremental
if {[catch {check_placement -verbose} message]} { flow_fail "illegal placement after the clock split: $message" }
global_connect
check_macro_diodes "after the clock split"
estimate_parasitics -global_routing
puts "route: after the clock split, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Repair antennas by diodes and reroute
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
global_connect
check_antennas -report_file $reports/antenna_global.rpt

# Report timing and overflow
report_tns > $reports/global_route.txt
report_wns >> $reports/global_route.txt
report_worst_slack -max >> $reports/global_route.txt
report_worst_slack -min >> $reports/global_route.txt
report_design_area >> $reports/global_route.txt
foreach line [split [exec grep -E "^(tns|wns|worst slack|Design area)" $reports/global_route.txt] "\n"] { puts "route: $line" }

# Remove the buffers left without a load, such as a clock buffer in front of a macro whose clock pins were lifted,
# since detailed routing stops on a pin that no guide reaches (DRT-0222)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isCore] || [llength [$inst getITerms]] > 4} continue
  set output ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "route: $removed buffers without a load removed"
check_macro_diodes "after global routing"

save_stage 6_groute
