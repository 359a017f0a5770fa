# Utilization of the routed design

# Read the settings and the database
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/galley_frc/6_final.odb"}]
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/galley_frc/settings.tcl"}]
set failures 0

# Record a failure and go on, so that every figure is still printed
proc complain {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Check the inputs
foreach file [list $database $settings] {
  if {![file exists $file]} {
    puts "FAIL: no file $file"
    exit 1
  }
}
source $settings
foreach name {planned_utilization utilization_tolerance} {
  if {![info exists $name]} {
    puts "FAIL: $settings sets no $name"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts "utilization: $database against $planned_utilization% +- $utilization_tolerance from $settings"

# Convert a size in database units to square micrometres
proc area_um2 {width height} {
  expr {double($width) * $height / $::units / $::units}
}

# Add up the instances by LEF class
# Fill and decap cells (CORE SPACER) are left out; every other core cell counts, clock tree, repair
# buffers, tie cells, antenna diodes and taps included.
set macros {}
set counted_count {}
set counted_area {}
set counted_masters {}
set left_out {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  set area [area_um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr macros [$master getName]
  } elseif {$class eq "CORE_SPACER"} {
    dict incr left_out [$master getName]
  } elseif {[string match CORE* $class]} {
    set cell_area [expr {$cell_area + $area}]
    dict incr counted_count $class
    dict set counted_masters $class [$master getName] 1
    dict set counted_area $class [expr {[dict exists $counted_area $class] ? [dict get $counted_area $class] + $area : $area}]
  } else {
    complain "[$inst getName] is a [$master getName] of class $class, which this count does not place"
  }
}

# Report what counted and what did not
dict for {name count} $macros {
  puts [format "utilization: macro    %-34s %6d" $name $count]
}
dict for {class count} $counted_count {
  set masters [dict size [dict get $counted_masters $class]]
  puts [format "utilization: counted  %-34s %6d %12.1f um2, %d %s" $class $count [dict get $counted_area $class] $masters \
    [expr {$masters == 1 ? "master" : "masters"}]]
}
if {![dict exists $counted_count CORE_WELLTAP]} { puts "utilization: counted  no tap cell, the database holds none" }
dict for {name count} $left_out {
  set master [[ord::get_db] findMaster $name]
  set area [expr {$count * [area_um2 [$master getWidth] [$master getHeight]]}]
  puts [format "utilization: left out %-34s %6d %12.1f um2" $name $count $area]
}
if {![dict size $left_out]} { puts "utilization: left out no fill or decap cell, the database holds none" }

# Count the clock tree cells among the counted ones
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { incr clock_cells }
  }
}
puts "utilization: of the counted cells, $clock_cells drive clock nets"

# Compute the utilization
set core [$block getCoreArea]
set core_area [area_um2 [$core dx] [$core dy]]
set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
puts [format "utilization: macros %.1f um2 (%d), standard cells %.1f um2, core %.1f um2 (%.2f x %.2f um)" \
  $macro_area [tcl::mathop::+ 0 {*}[dict values $macros]] $cell_area $core_area [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]]
puts [format "utilization: %.2f%% of the core, target %.1f%% +- %.1f" $utilization $planned_utilization $utilization_tolerance]
if {abs($utilization - $planned_utilization) > $utilization_tolerance} {
  complain [format "utilization %.2f%% misses the target %.1f%% by more than %.1f points" $utilization $planned_utilization $utilization_tolerance]
}

# Check that the design is routed, every signal net with two or more pins carrying wires
set nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} {
  complain "$unrouted of $nets signal nets have no routed wires, so $database is not the routed design"
} else {
  puts "utilization: all $nets signal nets are routed"
}

# Give the verdict
if {$failures} {
  puts "utilization: FAIL ($failures)"
  exit 1
}
puts [format "utilization: PASS %.2f%%" $utilization]
exit 0
