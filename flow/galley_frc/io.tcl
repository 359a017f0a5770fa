# GALLEY-FRC pins

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Find the stretches of the south edge: the feet of both spines and the gap in the south row
set south_row {}
foreach inst [all_macros] {
  if {[[$inst getBBox] yMin] == [$core yMin]} { lappend south_row [$inst getBBox] }
}
set south_row [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $south_row]
set widest 0
for {set i 1} {$i < [llength $south_row]} {incr i} {
  set left [[lindex $south_row [expr {$i - 1}]] xMax]
  set right [[lindex $south_row $i] xMin]
  if {$right - $left > $widest} {
    set widest [expr {$right - $left}]
    set gap_range [list $left $right]
  }
}
if {$widest == 0} { flow_fail "found no gap in the south macro row for the south pins" }
set south_ranges [dict create \
  west_spine [list [$core xMin] [[lindex $south_row 0] xMin]] \
  south_gap $gap_range \
  east_spine [list [[lindex $south_row end] xMax] [$core xMax]]]

# Place a list of ports evenly over a stretch of one edge, on the layer's tracks
proc place_edge_pins {names edge layer low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch [dbu [expr {$edge eq "south" ? $::track_pitch_x : $::track_pitch_y}]]
  set step [expr {double($high - $low) / [llength $names]}]
  if {$step < [dbu $::pin_pitch]} {
    flow_fail "[llength $names] pins do not fit on the $edge edge between [microns $low] and [microns $high] um"
  }
  set index 0
  foreach name $names {
    set along [expr {(round(($low + ($index + 0.5) * $step) / $pitch)) * $pitch}]
    switch $edge {
      west { set location [list [expr {[microns [$die xMin]] + 0.4}] [microns $along]] }
      east { set location [list [expr {[microns [$die xMax]] - 0.4}] [microns $along]] }
      south { set location [list [microns $along] [expr {[microns [$die yMin]] + 0.4}]] }
    }
    set size [expr {$edge eq "south" ? {0.3 0.8} : {0.8 0.3}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Place each interface's pins, taking ports by pattern in bus order
set placed {}
foreach {group edge layer range patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $glob [$bterm getName]] && [$bterm getName] ni $names} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { flow_fail "pin pattern $pattern of $group matches no port" }
    lappend names {*}[lsort -dictionary $matched]
  }
  if {$edge eq "south"} {
    lassign [dict get $south_ranges $range] low high
  } else {
    lassign $range low_share high_share
    set low [expr {round([$core yMin] + $low_share * ([$core yMax] - [$core yMin]))}]
    set high [expr {round([$core yMin] + $high_share * ([$core yMax] - [$core yMin]))}]
  }
  place_edge_pins $names $edge $layer $low $high
  puts [format "io: %-10s %3d pins on the %s edge from %.1f to %.1f um" $group [llength $names] $edge [microns $low] [microns $high]]
  lappend placed {*}$names
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} { flow_fail "port [$bterm getName] belongs to no pin group" }
}
