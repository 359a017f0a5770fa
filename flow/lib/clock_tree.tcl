# Clock tree stage

source [file join [file dirname [info script]] setup.tcl]
load_stage_corners 5_scan
read_scan_constraints
set_dont_use $::env(DONT_USE_CELLS)

# Build the trees as the block's clock file says, then legalize their buffers
source $::env(CLOCK_TCL)
detailed_placement

# Read the constraints again with the tree built, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_scan_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock: before repair, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Repair setup at the slow corner, then hold at both corners
hold_clock_nets 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
hold_clock_nets 0
detailed_placement
if {[catch {check_placement -verbose} message]} { flow_fail "illegal placement: $message" }
global_connect

# Count the delay cells that hold repair put in front of the macro inputs
estimate_parasitics -placement
set hold_cells 0
set macro_pins 0
foreach macro [all_macros] {
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set found 0
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver ""
      foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
      if {$driver eq "" || ![string match hold* [$driver getName]]} break
      incr found
      set net [[$driver findITerm A] getNet]
    }
    if {$found} { incr macro_pins }
    incr hold_cells $found
  }
}
set total_hold 0
foreach inst [[ord::get_db_block] getInsts] { if {[string match hold* [$inst getName]]} { incr total_hold } }
set late_macros 0
set handle [open $reports/clock_macros.txt a]
puts $handle "after repair"
foreach macro [all_macros] {
  set first [tcl::mathfunc::min {*}[lmap register [capture_registers $macro] { slow_arrival [$register findITerm CLK] }]]
  set arrival [slow_arrival [$macro findITerm A_CLK]]
  if {$arrival > $first} { incr late_macros }
  puts $handle [format "%-16s %10d %10.3f %10.3f" [$macro getName] [llength [capture_registers $macro]] [expr {$first * 1e9}] [expr {$arrival * 1e9}]]
}
close $handle
set handle [open $reports/clock_tree.txt w]
foreach line [list \
    [format "%-40s %8d" "hold cells" $total_hold] \
    [format "%-40s %8d" "hold cells in front of macro inputs" $hold_cells] \
    [format "%-40s %8d" "macro inputs with hold cells" $macro_pins] \
    [format "%-40s %8.3f" "setup worst slack, ns" [worst_slack -max]] \
    [format "%-40s %8.3f" "setup total negative slack, ns" [total_negative_slack -max]] \
    [format "%-40s %8.3f" "hold worst slack, ns" [worst_slack -min]] \
    [format "%-40s %8d" "macros clocked after a capture register" $late_macros]] {
  puts $handle $line
  puts "clock: $line"
}
close $handle
report_clock_skew >> $reports/clock_tree.txt

save_stage 6_cts
