# IR drop from simulated activity

# Read the settings from the environment
set database $::env(CHECK_DB)
set activity $::env(ACTIVITY_VCD)
set scope $::env(ACTIVITY_SCOPE)
set window $::env(WINDOW)
set out $::env(POWER_OUT)
set limit_pct $::env(LIMIT_PCT)
set power_factor $::env(POWER_FACTOR)
set minimum_flops_pct $::env(MINIMUM_FLOPS_PCT)
set_thread_count $::env(THREADS)
file mkdir $out

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Check the inputs
foreach file [list $database $activity $::env(MODE_SDC) $::env(SIGNOFF_CONFIG) {*}$::env(POWER_LIBS)] {
  if {![file exists $file]} { fail "no file $file" }
}

# Read the design at the power corner, its clock tree propagated
read_db $database
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "ir-drop: $window: $database at $::env(POWER_CORNER), constraints $::env(MODE_SDC)"

# Map register, pin and net names of the RTL onto the netlist's pins
# A flip-flop is named after the register it holds, with a suffix from synthesis ($_DFF_PN0_ and the like).
# Macros and clock gates keep their RTL instance names, so their pins match the ports of the RTL's instances.
# Every other net keeps its RTL name where synthesis kept it, and takes the activity at its driver.
proc rtl_name {name} {
  string map {\\ {}} $name
}
set drivers [dict create]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm Q] eq "NULL"} continue
  if {[$master findMTerm CLK] eq "NULL" && [$master findMTerm GATE_N] eq "NULL"} continue
  set name [rtl_name [$inst getName]]
  lappend flops $name
  set cut [string first {$_} $name]
  if {$cut > 0} {
    dict lappend drivers [string range $name 0 [expr {$cut - 1}]] $name/Q
    set net_of($name/Q) [[$inst findITerm Q] getNet]
  }
}
foreach inst [$block getInsts] {
  set name [rtl_name [$inst getName]]
  if {[string first {$} $name] >= 0} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [rtl_name [[$iterm getMTerm] getName]]
    dict lappend drivers $name.$pin $name/$pin
    set net_of($name/$pin) [$iterm getNet]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [rtl_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver [rtl_name [$bterm getName]] }
  }
  if {$driver ne ""} {
    dict lappend drivers [rtl_name [$net getName]] $driver
    set net_of($driver) $net
  }
}
puts "ir-drop: $window: [dict size $drivers] netlist names to match, [llength $flops] flip-flops and latches"

# Read the header of the RTL dump and give each matched bit its own identifier
# A bit is named as synthesis names it: instance path and signal joined by dots, then the bit in brackets.
set input [open $activity r]
fconfigure $input -buffersize 4194304
set stack {}
set timescale ""
set marker ""
set next_id 0
set declarations {}
array set positions {}
array set widths {}
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    {$scope} { lappend stack [lindex $words 2] }
    {$upscope} { set stack [lrange $stack 0 end-1] }
    {$timescale} {
      while {[lsearch -exact $words {$end}] < 0 && [gets $input more] >= 0} { lappend words {*}[regexp -all -inline {\S+} $more] }
      set timescale [join [lrange $words 1 end-1]]
    }
    {$var} {
      lassign $words - type width id name range
      set path [join $stack /]
      if {$path eq [lindex [split $scope /] 0] && $name eq "window"} {
        set marker $id
        continue
      }
      if {$path ne $scope && [string first $scope/ $path] != 0} continue
      set prefix [join [lrange $stack [llength [split $scope /]] end] .]
      if {$prefix ne ""} { append prefix . }
      set msb 0
      set lsb 0
      regexp {^\[(-?\d+)(?::(-?\d+))?\]$} $range - msb lsb
      if {$lsb eq ""} { set lsb $msb }
      for {set position 0} {$position < $width} {incr position} {
        set bit [expr {$msb >= $lsb ? $msb - $position : $msb + $position}]
        set keys [list $prefix$name\[$bit\]]
        if {$width == 1} { lappend keys $prefix$name }
        foreach key $keys {
          if {![dict exists $drivers $key]} continue
          set new v[incr next_id]
          foreach pin [dict get $drivers $key] { lappend declarations $new $pin }
          lappend positions($id) $position $new
          set widths($id) $width
          dict unset drivers $key
        }
      }
    }
    {$enddefinitions} break
  }
}
if {$marker eq ""} { fail "$activity has no window marker (a variable named window in [lindex [split $scope /] 0])" }
if {![array size positions]} { fail "no signal of $activity under $scope names a net or register of the netlist" }

# Count the flip-flops that the dump reaches
array set annotated_pins {}
array set annotated_nets {}
foreach {new pin} $declarations {
  set annotated_pins($pin) 1
  if {[info exists net_of($pin)] && $net_of($pin) ne "NULL"} { set annotated_nets($net_of($pin)) 1 }
}
set reached 0
set handle [open $out/$window.unmatched.txt w]
foreach flop $flops {
  if {[info exists annotated_pins($flop/Q)]} { incr reached } else { puts $handle $flop }
}
close $handle
set reached_pct [expr {100.0 * $reached / max(1, [llength $flops])}]
puts [format "ir-drop: %s: %d nets of %d annotated through %d pins from %d RTL bits; %d of %d flip-flops and latches (%.1f%%)" \
  $window [array size annotated_nets] [llength [$block getNets]] [array size annotated_pins] $next_id $reached [llength $flops] $reached_pct]

# Stop where the dump does not describe the netlist
if {$reached_pct < $minimum_flops_pct} {
  fail [format "only %.1f%% of the flip-flops and latches take activity from %s, under the %.0f%% that an estimate needs" \
    $reached_pct $activity $minimum_flops_pct]
}

# Read each macro clock pin's access energies from Liberty
# Liberty gives the energy of a clock edge for each state of a port's enables, and STA takes the enables as
# independent. A port whose read or write enable moves with its macro enable is then undercounted by up to
# half, so the energy is counted here at each clock edge of the window, and the difference goes to the solver.
proc clock_energies {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set result {}
  set pattern {internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*"?([-+.0-9eE]+)"?\s*\)\s*;\s*\}\s*fall_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*"?([-+.0-9eE]+)"?\s*\)}
  foreach {match name} [regexp -all -inline {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{} $text] {
    set start [expr {[string first $match $text] + [string length $match]}]
    set block [string range $text $start end]
    if {[regexp -indices {\n\s*(pin|bus)\s*\(} $block next]} { set block [string range $block 0 [lindex $next 0]] }
    if {![regexp {clock\s*:\s*"?true} $block]} continue
    set groups {}
    foreach {- when rise fall} [regexp -all -inline $pattern $block] {
      lappend groups $when [expr {$rise + $fall}]
    }
    if {[llength $groups]} { dict set result $name $groups }
  }
  return $result
}
proc when_expression {when} {
  regsub -all {[A-Za-z_]\w*} [string map {& && | ||} $when] {$enable(&)}
}
set id_of [dict create]
foreach {new pin} $declarations { dict set id_of $pin $new }
set accesses {}
array set tracked {}
array set clock_ports {}
set skipped_ports 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![info exists energies($master)]} {
    set lib [lsearch -inline -glob $::env(POWER_LIBS) "*/${master}_*"]
    if {$lib eq ""} { fail "no Liberty file for $master" }
    set energies($master) [clock_energies $lib]
    if {![dict size $energies($master)]} { fail "found no clock pin with access energies in $lib" }
  }
  set name [rtl_name [$inst getName]]
  dict for {clock groups} $energies($master) {
    set variables {}
    foreach {when energy} $groups { lappend variables {*}[regexp -all -inline {[A-Za-z_]\w*} $when] }
    set ids {}
    foreach variable [lsort -unique [list $clock {*}$variables]] {
      if {[dict exists $id_of $name/$variable]} { dict set ids $variable [dict get $id_of $name/$variable] }
    }
    if {[dict size $ids] != [llength [lsort -unique [list $clock {*}$variables]]]} {
      incr skipped_ports
      continue
    }
    set compiled {}
    foreach {when energy} $groups { lappend compiled [when_expression $when] $energy }
    set index [llength $accesses]
    lappend accesses [list $name $clock $ids $compiled $groups]
    lappend clock_ports([dict get $ids $clock]) $index
    dict for {variable id} $ids {
      if {$variable ne $clock} { set tracked($id) 1 }
    }
    set access_energy($index) 0.0
  }
}
if {![llength $accesses]} { fail "no macro clock pin and enables of the netlist are in $activity" }
puts "ir-drop: $window: [llength $accesses] macro ports counted at their clock edges, $skipped_ports left to STA alone"

# Add up the energy of one clock edge from the enables as they stood before it
proc count_edge {index time} {
  lassign [lindex $::accesses $index] name clock ids compiled
  dict for {variable id} $ids {
    if {[info exists ::changed_at($id)] && $::changed_at($id) == $time} { set level $::before($id) } else { set level $::state($id) }
    set enable($variable) [expr {$level eq "1"}]
  }
  foreach {expression energy} $compiled {
    if $expression { set ::access_energy($index) [expr {$::access_energy($index) + $energy}] }
  }
}

# Write the window's activity under the netlist's names
# Values before the window only set the state; the state at its start is dumped, then each change up to its end.
set window_codes {bist_first 1 bist_second 2 workload 3}
if {![dict exists $window_codes $window]} { fail "unknown window $window" }
set code [dict get $window_codes $window]
set converted $out/$window.vcd
set output [open $converted w]
fconfigure $output -buffersize 4194304
puts $output "\$timescale $timescale \$end"
foreach level [split $scope /] { puts $output "\$scope module $level \$end" }
foreach {new pin} $declarations { puts $output "\$var wire 1 $new $pin \$end" }
foreach level [split $scope /] { puts $output "\$upscope \$end" }
puts $output "\$enddefinitions \$end"
array set state {}
foreach id [array names positions] {
  foreach {position new} $positions($id) { set state($new) x }
}
array set previous {}
set time 0
set from ""
set to ""
set open 0
set stamped 1
set changes 0
while {[gets $input line] >= 0} {
  set first [string index $line 0]
  if {$first eq "#"} {
    set time [string range $line 1 end]
    set stamped 0
    continue
  }
  if {$first eq "b" || $first eq "B"} {
    set space [string first " " $line]
    set value [string range $line 1 [expr {$space - 1}]]
    set id [string range $line [expr {$space + 1}] end]
  } elseif {[string first $first "01xXzZ"] >= 0} {
    set value $first
    set id [string range $line 1 end]
  } else {
    continue
  }

  # Open or close the window on the marker
  if {$id eq $marker} {
    set value [expr {[regexp {^[01]+$} $value] ? "0b$value" : -1}]
    if {!$open && $from eq "" && $value == $code} {
      set from $time
      set open 1
      puts $output "#$time"
      puts $output "\$dumpvars"
      foreach {new level} [array get state] { puts $output "$level$new" }
      puts $output "\$end"
      set stamped 1
    } elseif {$open && $value != $code} {
      set to $time
      break
    }
    continue
  }
  if {![info exists positions($id)]} continue
  if {[info exists previous($id)] && $previous($id) eq $value} continue
  set previous($id) $value
  set pad [expr {$widths($id) - [string length $value]}]
  if {$pad > 0} {
    set fill [expr {[string index $value 0] in {x X z Z} ? [string index $value 0] : 0}]
    set value [string repeat $fill $pad]$value
  }
  foreach {position new} $positions($id) {
    set level [string index $value $position]
    if {$state($new) eq $level} continue
    if {[info exists tracked($new)]} {
      set before($new) $state($new)
      set changed_at($new) $time
    }
    set state($new) $level
    if {!$open} continue
    if {$level eq "1" && [info exists clock_ports($new)]} {
      foreach index $clock_ports($new) { count_edge $index $time }
    }
    if {!$stamped} {
      puts $output "#$time"
      set stamped 1
    }
    puts $output "$level$new"
    incr changes
  }
}
close $input
if {$from eq ""} { fail "$activity never opens the $window window" }
if {$to eq ""} { fail "$activity ends inside the $window window" }
puts $output "#$to"
close $output
set unit_ps [expr {[regexp {^(\d+)\s*ps$} $timescale - unit] ? $unit : [regexp {^(\d+)\s*ns$} $timescale - unit] ? $unit * 1000 : 0}]
if {!$unit_ps} { fail "timescale '$timescale' of $activity is not in ps or ns" }
set window_ns [expr {($to - $from) * $unit_ps / 1000.0}]
puts [format "ir-drop: %s: window %.0f ns to %.0f ns (%.0f ns, %.0f core cycles), %d changes written to %s" $window \
  [expr {$from * $unit_ps / 1000.0}] [expr {$to * $unit_ps / 1000.0}] $window_ns [expr {$window_ns / $::env(CORE_PERIOD_NS)}] $changes $converted]

# Read the parasitics that the final stage extracted, or estimate them from the placement
# The clocks were propagated with the constraints, because the estimate leaves the nets of ideal clocks
# without wire loads. The solver takes its resistances from the technology LEF whatever the layer RC says.
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted parasitics from $spef"
} else {
  if {![file exists $::env(LAYER_RC)]} { fail "no file $::env(LAYER_RC)" }
  source $::env(LAYER_RC)
  estimate_parasitics -placement
  set parasitics "wire loads estimated from the placement, because $spef does not exist"
}
puts "ir-drop: $window: switching power from $parasitics"

# Annotate the netlist
read_vcd -scope $scope $converted
report_activity_annotation > $out/$window.annotation.txt
set handle [open $out/$window.annotation.txt]
set read_pins [expr {[regexp -line {^vcd\s+(\d+)} [read $handle] - count] ? $count : 0}]
close $handle
if {$read_pins != [array size annotated_pins]} {
  fail "read_vcd annotated $read_pins pins, the converted dump names [array size annotated_pins]"
}

# Report power
report_power -digits 4 > $out/$window.power.txt
set total_mw ""
set macro_mw ""
set handle [open $out/$window.power.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line - watts] && $total_mw eq ""} { set total_mw [expr {$watts * 1000}] }
  if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line - watts] && $macro_mw eq ""} { set macro_mw [expr {$watts * 1000}] }
}
close $handle
if {$total_mw eq "" || $macro_mw eq ""} { fail "no Total or Macro line in $out/$window.power.txt" }
puts [format "ir-drop: %s: power %.2f mW from STA, of which the macros %.2f mW" $window $total_mw $macro_mw]

# Add up the spare cells' share, tie cells included
set spare_power {0.0 0.0 0.0 0.0}
set spares [get_cells -quiet spare_c*]
foreach inst $spares {
  set spare_power [lmap sum $spare_power part [sta::instance_power $inst [sta::cmd_scene]] { expr {$sum + $part} }]
}
lassign $spare_power internal switching leakage total
puts [format "ir-drop: %s: spare cells %d, %.3f mW (internal %.3f, switching %.3f), leakage %.3f uW" $window \
  [llength $spares] [expr {$total * 1000}] [expr {$internal * 1000}] [expr {$switching * 1000}] [expr {$leakage * 1e6}]]

# Compare the counted access power with STA's, macro by macro, and give the difference to the solver
set window_s [expr {$window_ns * 1e-9}]
array set delta_w {}
set counted_mw 0.0
set independent_mw 0.0
foreach index [lsort -integer [array names access_energy]] {
  lassign [lindex $accesses $index] name clock ids compiled groups
  set clock_activity [lindex [get_property [get_pins $name/$clock] activity] 0]
  array unset duty
  dict for {variable id} $ids {
    if {$variable ne $clock} { set duty($variable) [lindex [get_property [get_pins $name/$variable] activity] 1] }
  }
  set variables [array names duty]
  set expected 0.0
  for {set combination 0} {$combination < (1 << [llength $variables])} {incr combination} {
    set probability 1.0
    array unset enable
    foreach variable $variables {
      set bit [expr {($combination >> [lsearch -exact $variables $variable]) & 1}]
      set enable($variable) $bit
      set probability [expr {$probability * ($bit ? $duty($variable) : 1.0 - $duty($variable))}]
    }
    foreach {expression energy} $compiled {
      if $expression { set expected [expr {$expected + $probability * $energy}] }
    }
  }
  set independent_w [expr {$expected * 1e-12 * $clock_activity / 2.0}]
  set counted_w [expr {$access_energy($index) * 1e-12 / $window_s}]
  set counted_mw [expr {$counted_mw + 1000 * $counted_w}]
  set independent_mw [expr {$independent_mw + 1000 * $independent_w}]
  if {![info exists delta_w($name)]} { set delta_w($name) 0.0 }
  set delta_w($name) [expr {$delta_w($name) + $counted_w - $independent_w}]
}
# The solver adds a power set on an instance to the instance's STA power, so only the difference is set.
set handle [open $out/$window.macros.txt w]
foreach name [lsort [array names delta_w]] {
  puts $handle [format "%-20s %+.3f mW" $name [expr {1000 * $delta_w($name)}]]
  set_pdnsim_inst_power -inst $name -power $delta_w($name)
}
close $handle
set correction_mw [expr {$counted_mw - $independent_mw}]
puts [format "ir-drop: %s: macro accesses %.2f mW counted at clock edges, %.2f mW with STA's independent enables" \
  $window $counted_mw $independent_mw]
set total_mw [expr {$total_mw + $correction_mw}]
set macro_mw [expr {$macro_mw + $correction_mw}]
puts [format "ir-drop: %s: power %.2f mW with the counted accesses, of which the macros %.2f mW" $window $total_mw $macro_mw]

# Read the feed points of the sign-off configuration, each of which must lie on its net's wires
proc on_wire {net layer x y} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
  }
  return 0
}
set handle [open $::env(SIGNOFF_CONFIG)]
set config [read $handle]
close $handle
set volts $::env(SUPPLY_VOLTS)
foreach net {VDD VSS} {
  if {![regexp -line "^sources\\.$net\\s*=\\s*(.*)\$" $config - list]} { fail "$::env(SIGNOFF_CONFIG) has no sources.$net" }
  set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $list]
  if {![llength $points]} { fail "sources.$net in $::env(SIGNOFF_CONFIG) holds no feed point" }
  set handle [open $out/$window.$net.vsrc w]
  foreach {- layer x y} $points {
    if {![on_wire $net $layer $x $y]} { fail "feed point ($x, $y) of $net is on no $layer wire of $net" }
    puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $::env(FEED_SIZE_UM) [expr {$net eq "VDD" ? $volts : 0.0}]]
  }
  close $handle
  puts "ir-drop: $window: $net fed at [expr {[llength $points] / 4}] points of $::env(SIGNOFF_CONFIG)"
}

# Solve both rails at the power corner
# Static drop scales with current, so the drop at the factor times the power is the factor times this one.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $out/$window.$net.vsrc -voltage_file $out/$window.$net.voltage.csv \
    -error_file $out/$window.$net.errors.txt
  set report [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $report - solver_drop]} { fail "no worst-case drop in the $net report" }
  if {![regexp {Average IR drop\s*:\s*(\S+)\s*V} $report - average_drop]} { fail "no average drop in the $net report" }

  # Find the worst supply pin in the voltage file, which has more digits than the report
  set handle [open $out/$window.$net.voltage.csv]
  gets $handle
  set drop -1
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set pin_drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$pin_drop > $drop} { lassign [list $pin_drop $instance/$terminal $x $y] drop worst worst_x worst_y }
  }
  close $handle
  if {$drop < 0} { fail "no supply pin in $out/$window.$net.voltage.csv" }
  set drop_mv [expr {$drop * 1000}]
  set drop_pct [expr {100 * $drop / $volts}]
  set scaled_pct [expr {$drop_pct * $power_factor}]
  set verdict [expr {$scaled_pct < $limit_pct ? "within" : "OVER"}]
  puts [format "ir-drop: %s: %s worst drop %.2f mV (%.3f%% of %.2f V) at %s (%.1f, %.1f); the solver gives %.1f mV worst, %.1f mV average" \
    $window $net $drop_mv $drop_pct $volts $worst $worst_x $worst_y [expr {$solver_drop * 1000}] [expr {$average_drop * 1000}]]
  puts [format "ir-drop: %s: %s %.3f%% at %.2f times the power, %s the %.1f%% limit" $window $net $scaled_pct $power_factor $verdict $limit_pct]
  puts "RESULT $window $net $drop_mv $drop_pct $scaled_pct $total_mw $verdict"
}
exit 0
