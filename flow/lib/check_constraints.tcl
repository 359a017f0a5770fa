# Constraint check on the placed design, one SDC at a time

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(CHECK_STAGE)
set sdc $::env(CHECK_SDC)
set name [file rootname [file tail $sdc]]
load_stage $stage
read_sdc $sdc
puts "check: read $sdc on $stage"
set failures 0

# Check that every endpoint is constrained and every register clocked
if {![check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -verbose]} {
  puts "FAIL: $name: unconstrained endpoints, unclocked registers or loops, listed above"
  incr failures
}

# Check that every exception still matches a path, by reading back what the timer holds
set written $build/check_$name.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
proc probe_exception {line command args} {
  set endpoints {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      lappend endpoints [string map {-rise_ - -fall_ -} $word] [lindex $args [incr i]]
    }
  }
  set paths [find_timing_paths {*}$endpoints -path_delay max -unconstrained -group_path_count 1]
  if {![llength $paths]} {
    puts "FAIL: $::name: exception matches no path: $line"
    incr ::failures
  } else {
    puts "check: matches a path: $line"
  }
}
set exceptions 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  set command [lindex [split $line] 0]
  if {$command ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} continue
  incr exceptions
  eval "probe_exception [list $line] $command [string range $line [string length $command] end]"
}
puts "check: $name holds $exceptions exceptions"

if {$failures} { exit 1 }
puts "check: $name constraints pass"
