# GALLEY-FRC clock trees

# Take the macros' clock pins off the core clock, so that the tree builder balances the registers alone
set block [ord::get_db_block]
set macro_clock_pins {}
foreach macro [all_macros] {
  foreach pin {A_CLK B_CLK} {
    set iterm [$macro findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clock_pins [list $macro $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock: [llength $macro_clock_pins] macro clock pins held off the tree"

# Build the trees of core_clk, ring_clk and tck
# Liberty's fanout limit of 8 binds clock buffers too, so leaf clusters hold at most 8 sinks, and the root is
# buffered every 200 um. The tree gets no non-default rule, because repair_timing cannot undo one (ODB-0445).
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -balance_levels -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each macro's clock pins on the tree one level above its earliest capture register, so that the macro is
# clocked ahead of the registers that take its read data
set handle [open $reports/clock_macros.txt w]
puts $handle [format "%-16s %10s %10s %10s" macro registers "first, ns" "macro, ns"]
foreach macro [all_macros] {
  set earliest ""
  foreach register [capture_registers $macro] {
    set clock [$register findITerm CLK]
    set arrival [slow_arrival $clock]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $clock] }
  }
  if {$earliest eq ""} { flow_fail "[$macro getName] has no capture registers on its read data" }
  lassign $earliest first clock
  set driver ""
  foreach iterm [[$clock getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  set input [$driver findITerm A]
  if {$input eq "NULL"} { set input [$driver findITerm CLK] }
  foreach entry $macro_clock_pins {
    lassign $entry owner iterm
    if {$owner eq $macro} { $iterm connect [$input getNet] }
  }
  set macro_arrival [slow_arrival [lindex [lsearch -index 0 -inline -all $macro_clock_pins $macro] 0 1]]
  puts $handle [format "%-16s %10d %10.3f %10.3f" [$macro getName] [llength [capture_registers $macro]] [expr {$first * 1e9}] [expr {$macro_arrival * 1e9}]]
  puts [format "clock: %s on %s, %.3f ns against its first capture register's %.3f ns" [$macro getName] [[$input getNet] getName] \
    [expr {$macro_arrival * 1e9}] [expr {$first * 1e9}]]
}
close $handle
