# Power grid stage

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan
source $::env(PDN_TCL)
set block [ord::get_db_block]

# Check that every supply pin of every cell and macro is on a supply net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_pins
      if {$open_pins <= 10} { puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
    }
  }
}
if {$open_pins} { flow_fail "$open_pins supply pins are unconnected" }

# Check the grid, macros included; cells join it once they are placed on rows
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]} {
    flow_fail "the $net grid does not pass check_power_grid: $message"
  }
}

# List the TopMetal2 feed points: five taps per rail, alternating along the north and south edges
proc top2_straps {net} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
    }
  }
  if {![llength $straps]} { flow_fail "$net has no TopMetal2 straps" }
  return [lsort -integer -index 0 $straps]
}
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set feeds [dict create VDD {} VSS {}]
foreach {edge first second} {north VDD VSS south VSS VDD} {
  for {set tap 1} {$tap <= $feed_points_per_edge} {incr tap} {
    set net [expr {$tap % 2 ? $first : $second}]
    set straps [top2_straps $net]
    lassign [lindex $straps [expr {$edge eq "north" ? "end" : 0}]] y left right
    set x [expr {[$core xMin] + round($width * $tap / ($feed_points_per_edge + 1.0) / 5) * 5}]
    if {$x < $left || $x > $right} { flow_fail "feed point $tap on the $edge edge misses the $net strap" }
    dict lappend feeds $net [format {["TopMetal2", %.3f, %.3f]} [microns $x] [microns $y]]
  }
}
set handle [open $reports/power_sources.toml w]
puts $handle "# Feed points written by the power grid stage"
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \[[join [dict get $feeds $net] {, }]\]"
  puts "pdn: $net feeds [join [dict get $feeds $net] {, }]"
}
close $handle

save_stage 3_pdn
