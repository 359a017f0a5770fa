# Macro and supply check on the placed design

source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures 0

proc complain {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Check that each macro is fixed, inside the core, on the manufacturing grid and clear of every other
set macros [all_macros]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { complain "$name is not fixed ([$inst getPlacementStatus])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    complain "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { complain "$name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      complain "$name overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros checked for placement"

# Check that every supply pin is on a supply net
set supply_pins 0
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getName] ni {VDD VSS}} {
      if {[incr open_pins] <= 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
    }
  }
}
if {$open_pins} { complain "$open_pins of $supply_pins supply pins are on no supply net" }
puts "check: $supply_pins supply pins checked"

# Check the grid itself, macros included
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]} {
    complain "the $net grid does not pass check_power_grid: $message"
  }
}

if {$failures} { exit 1 }
puts "check: macros and supplies pass"
