# SPEF views read back against the netlist view

set block_name $::env(DESIGN_NAME)
set failures 0
proc check_fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Link the netlist view with the kit's slow views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty $lib }
read_verilog $::env(VIEW_NETLIST)
link_design $block_name

# Read each SPEF and count the drivers that it leaves without parasitics
foreach spef $::env(VIEW_SPEF) {
  set name [file rootname [file tail $spef]]
  if {[catch {read_spef -name $name $spef} message]} {
    check_fail "$spef does not read: $message"
    continue
  }
  sta::redirect_string_begin
  report_parasitic_annotation -name $name -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $report -> missing listed \
        partial]} {
    check_fail "unparsed annotation report of $spef: $report"
    continue
  }

  # Leave out outputs that drive nothing, such as the macros' unused read data and the spare gates
  set unloaded 0
  set open {}
  foreach pin [split [string trim $listed] "\n"] {
    set pin [string trim $pin]
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] < 2 && [get_ports -quiet -of_objects $net] eq "")} {
      incr unloaded
    } else {
      lappend open $pin
    }
  }
  if {$unloaded + [llength $open] != $missing} {
    check_fail "$spef: $missing unannotated drivers reported, [expr {$unloaded + [llength $open]}] listed"
    continue
  }
  if {[llength $open] || $partial} {
    check_fail "$spef leaves [llength $open] loaded drivers unannotated ([lrange $open 0 9]) and $partial partially annotated"
    continue
  }
  puts "views: $spef: every loaded driver of $::env(VIEW_NETLIST) annotated, $unloaded outputs drive nothing"
}

if {$failures} { exit 1 }
puts "PASS: every SPEF view reads back against $::env(VIEW_NETLIST)"
