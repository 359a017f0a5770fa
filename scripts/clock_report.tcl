# Clock tree figures of one mode at one corner

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set rows_file $::env(CLOCK_ROWS)
set port_skew_limit_ns $::env(CLOCK_PORT_SKEW_NS)
set port_skew_clocks $::env(CLOCK_PORT_SKEW_CLOCKS)
set slew_limit_ps $::env(CLOCK_SLEW_PS)
set failures {}

proc complain {message} {
  puts "clock-report: FAIL: $message"
  lappend ::failures $message
}

# Check the inputs
set inputs [list $::env(CLOCK_DB) $::env(CLOCK_SPEF) {*}$::env(CLOCK_SDC) {*}$::env(CLOCK_LIBS)]
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} { lappend inputs $::env(CLOCK_CASE) }
foreach file $inputs {
  if {![file exists $file]} {
    puts "clock-report: FAIL: $mode $corner: no file $file"
    exit 1
  }
}

# Load the database, this corner's views and the extracted parasitics
read_db $::env(CLOCK_DB)
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_spef $::env(CLOCK_SPEF)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  puts "clock-report: $mode $corner: case $::env(CLOCK_CASE)"
  source $::env(CLOCK_CASE)
}

# Drop the 5% derates, so that every latency is the nominal one rather than an early or late bound
unset_timing_derate
sta::find_timing

# Find the edge that launches each register cell's output
proc launch_edge {cell} {
  set name [get_property $cell ref_name]
  if {![dict exists $::launch_edges $name]} {
    set edge ""
    foreach arcs [[get_lib_cells -of_objects $cell] timing_arc_sets] {
      if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
        break
      }
    }
    dict set ::launch_edges $name $edge
  }
  dict get $::launch_edges $name
}
set launch_edges {}

# Measure every register clock pin, macros aside
set registers {}
set unclocked {}
set tree_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_memory]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set edge [launch_edge $cell]
  if {$edge eq ""} {
    complain "$mode $corner: no launching arc in [get_property $cell ref_name] of [get_full_name $cell]"
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} {
    lappend unclocked "[get_full_name $pin] (no arrival)"
    continue
  }
  set latency [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
  foreach tree_pin [$path pins] { dict set tree_pins [get_full_name $tree_pin] 1 }
  set slew [expr {[get_property $pin slew_max] * 1000.0}]
  dict set registers [get_full_name $cell] [list [get_name [lindex $clocks 0]] [get_full_name $pin] $latency $slew]
}
# Measure the macros' clock pins for their own table, which has no pass line here
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {![get_property $cell is_memory]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    lappend unclocked "[get_full_name $pin] (no arrival)"
    continue
  }
  set latency [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
  foreach tree_pin [$path pins] { dict set tree_pins [get_full_name $tree_pin] 1 }
  lappend macro_pins [list [get_name [lindex $clocks 0]] [get_full_name $pin] $latency [expr {[get_property $pin slew_max] * 1000.0}]]
}

if {![dict size $registers]} {
  puts "clock-report: FAIL: $mode $corner: no register clock pin measured"
  exit 1
}

# Check that the extraction covers every net of the tree
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set bare {}
foreach line [split $unannotated "\n"] {
  if {[dict exists $tree_pins [string trim $line]]} { lappend bare [string trim $line] }
}
if {[llength $bare]} {
  complain "$mode $corner: [llength $bare] clock tree drivers without parasitics in $::env(CLOCK_SPEF), [lindex $bare 0] first"
}

# Collect the register data pins, resets aside
set async {}
foreach pin [all_registers -async_pins] { dict set async [get_full_name $pin] 1 }
set data_pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![dict exists $async $name]} { dict set data_pins $name [get_full_name [$pin instance]] }
}

# Find the port registers, clock sources and the scan enable aside
# scan_en reaches every scan flip-flop in capture, where its 10% to 40% window of the 50 ns tester period leaves
# over 20 ns of slack, so it sets no port budget that the skew limit protects.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_sources [get_full_name $source] 1 }
}
set port_registers {}
foreach port [all_inputs] {
  if {[dict exists $clock_sources [get_full_name $port]] || [get_full_name $port] eq "scan_en"} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $data_pins $name]} { dict set port_registers [dict get $data_pins $name] 1 }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# Sum up each clock
foreach clock $port_skew_clocks {
  if {![llength [get_clocks -quiet $clock]]} { complain "$mode $corner: no clock $clock to hold to the port skew limit" }
}
set rows [open $rows_file.tmp w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set latencies {}
  set ports {}
  set slew_worst -1.0
  set slew_pin ""
  set slew_over 0
  dict for {register figures} $registers {
    lassign $figures name pin latency slew
    if {$name ne $clock} continue
    lappend latencies $latency
    if {[dict exists $port_registers $register]} { lappend ports [list $latency $register] }
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin $pin
    }
    if {$slew > $slew_limit_ps} { incr slew_over }
  }
  if {![llength $latencies]} {
    complain "$mode $corner: $clock reaches no register"
    continue
  }
  set count [llength $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]

  # Measure the port registers against the mean, which the port budgets count from
  set port_skew 0.0
  set port_worst "-"
  set port_low "-"
  set port_high "-"
  if {[llength $ports]} {
    set sorted [lsort -real -index 0 $ports]
    set port_low [format %.3f [lindex $sorted 0 0]]
    set port_high [format %.3f [lindex $sorted end 0]]
    foreach entry $sorted {
      set distance [expr {abs([lindex $entry 0] - $mean)}]
      if {$distance > $port_skew} {
        set port_skew $distance
        set port_worst [lindex $entry 1]
      }
    }
  }

  set line [format "%-9s %-7s %9d %7.3f %7.3f %7.3f %7.3f   %5d %7s %7s %7.3f   %7.1f %5d   %s   %s" \
    $clock $corner $count $low $mean $high [expr {$high - $low}] [llength $ports] $port_low $port_high $port_skew \
    $slew_worst $slew_over $port_worst $slew_pin]
  puts $rows "row $mode $corner $line"
  puts [format "clock-report: %s %s: %s insertion %.3f to %.3f ns, skew %.3f ns, port skew %.3f ns over %d registers, slew %.1f ps, %d pins over %.0f ps" \
    $mode $corner $clock $low $high [expr {$high - $low}] $port_skew [llength $ports] $slew_worst $slew_over $slew_limit_ps]

  # Hold the figures to the report's own pass line
  if {$clock in $port_skew_clocks && $port_skew > $port_skew_limit_ns} {
    complain [format "%s %s: %s port skew %.3f ns over %.1f ns, at %s" $mode $corner $clock $port_skew $port_skew_limit_ns $port_worst]
  }
  if {$slew_worst > $slew_limit_ps} {
    complain [format "%s %s: %s clock slew %.1f ps over %.0f ps, at %s, %d pins over" $mode $corner $clock $slew_worst $slew_limit_ps $slew_pin $slew_over]
  }
}
foreach entry [lsort -index 1 $macro_pins] {
  lassign $entry clock pin latency slew
  puts $rows [format "macro %s %s %-9s %-7s %-32s %9.3f %9.1f" $mode $corner $clock $corner $pin $latency $slew]
}
foreach missing $unclocked { puts $rows "unclocked $mode $corner $missing" }
foreach message $failures { puts $rows "fail $message" }
puts $rows "done $mode $corner [dict size $registers] registers, [dict size $port_registers] port registers"
close $rows
file rename -force $rows_file.tmp $rows_file
exit [expr {[llength $failures] ? 1 : 0}]
