# Scan enable timing in capture mode

source [file join [file dirname [info script]] .. flow lib setup.tcl]
set sdc $::env(SCAN_ENABLE_SDC)
set report $::env(SCAN_ENABLE_REPORT)
set failures 0

proc complain {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Check the inputs
foreach file [list $build/6_final.odb $build/6_final_slow.spef $build/6_final_fast.spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL: no file $file"
    exit 1
  }
}

# Load the final database with both corners and the capture constraints on the built tree
load_stage_corners 6_final
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef
puts "scan-enable: read $sdc on 6_final with the slow and fast extractions"

# Collect the scan enable pins of the scan flip-flops and clock gates, by the clock at each cell's CLK pin
set kinds {"scan flip-flops" sg13g2_sdfrbpq_* "clock gates" sg13g2_slgcp_*}
set groups {}
foreach {kind pattern} $kinds {
  set cells [get_cells -filter "ref_name =~ $pattern"]
  if {![llength $cells]} { complain "no $kind ($pattern)" }
  foreach cell $cells {
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set clocks [lsort [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
    if {[llength $enable] != 1 || ![llength $clocks]} {
      complain "[get_full_name $cell] has no SCE pin or no clock at CLK"
      continue
    }
    dict lappend groups [list $kind [join $clocks ,]] $enable
  }
}

# Trace scan_en through every arc, case analysis included, to find the enables it drives
set reached {}
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only -trace_arcs all] {
  dict set reached [get_full_name $pin] 1
}
dict for {group pins} $groups {
  lassign $group kind clocks
  set missed 0
  foreach pin $pins {
    if {![dict exists $reached [get_full_name $pin]]} { incr missed }
  }
  puts "scan-enable: $kind on $clocks: [llength $pins] SCE pins, [expr {[llength $pins] - $missed}] of them driven from scan_en"
  if {$missed} { complain "$missed SCE pins of the $kind on $clocks are not driven from scan_en" }
}

# tck is asynchronous to the tester clock, and crossings.sdc bounds paths from core_clk to it by a maximum delay with
# no hold check. Enables clocked by tck therefore need a setup path only.
set asynchronous_clocks {tck}

# Find the worst path from scan_en to each enable, for setup and hold at each corner
set handle [open $report w]
puts $handle "Scan enable timing from scan_en to the SCE pins, $sdc on $build/6_final.odb"
puts $handle "with $build/6_final_slow.spef and $build/6_final_fast.spef\n"
puts $handle [format "%-16s %-9s %-6s %-5s %6s %8s %9s  %s" Enables Clock Corner Check Pins Untimed "Slack ns" "Worst endpoint"]
set worst {}
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    dict for {group pins} $groups {
      lassign $group kind clocks
      set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $side -corner $corner \
        -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
      set timed {}
      set least ""
      set least_pin ""
      foreach path $paths {
        set name [get_full_name [$path pin]]
        dict set timed $name 1
        set slack [expr {[$path slack] * 1e9}]
        if {$least eq "" || $slack < $least} {
          set least $slack
          set least_pin $name
        }
      }
      set untimed [expr {[llength $pins] - [dict size $timed]}]
      set shown [expr {$least eq "" ? "none" : [format %.3f $least]}]
      set cut [expr {$check eq "hold" && $clocks in $asynchronous_clocks}]
      puts $handle [format "%-16s %-9s %-6s %-5s %6d %8s %9s  %s" $kind $clocks $corner $check [llength $pins] \
        [expr {$cut ? "$untimed cut" : $untimed}] $shown $least_pin]
      if {$cut} {
        puts "scan-enable: $kind on $clocks, $corner $check: not checked, since $clocks is asynchronous to the tester clock"
        continue
      }
      puts "scan-enable: $kind on $clocks, $corner $check: [dict size $timed] of [llength $pins] SCE pins timed, worst slack $shown ns"
      if {$untimed} { complain "$kind on $clocks, $corner $check: $untimed of [llength $pins] SCE pins have no timed path from scan_en" }
      if {$least ne "" && $least < 0} { complain "$kind on $clocks, $corner $check: slack $shown ns at $least_pin" }
      if {$least ne "" && (![dict exists $worst $corner $check] || $least < [lindex [dict get $worst $corner $check] 0])} {
        dict set worst $corner $check [list $least $least_pin]
      }
    }
  }
}
close $handle

# Append the worst setup and hold path of each corner
dict for {corner checks} $worst {
  dict for {check found} $checks {
    lassign $found slack pin
    puts "scan-enable: worst $check at $corner: [format %.3f $slack] ns at $pin"
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set handle [open $report a]
    puts $handle "\nWorst $check path from scan_en at the $corner corner"
    close $handle
    report_checks -from [get_ports scan_en] -to [get_pins $pin] -path_delay $side -corner $corner \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  }
}

if {$failures} {
  puts "FAIL: scan enable timing, $failures failures, see $report"
  exit 1
}
puts "PASS: every SCE pin is timed from scan_en with no negative slack, hold on $asynchronous_clocks aside, see $report"
