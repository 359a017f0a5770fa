# Spare cell stage

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_gplace
set block [ord::get_db_block]
set db [ord::get_db]

# Sample the free rows on a square grid
# A point is free where a row covers it and no placement blockage does, so the pin-edge keep-outs and the rows
# cut round the macros are left out.
set core [$block getCoreArea]
set step [dbu $spare_sample_step]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
}
set blockages [lmap blockage [$block getBlockages] { set box [$blockage getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set samples {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  set row [expr {($y - [$core yMin]) / $row_height}]
  if {![dict exists $row_spans $row]} continue
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set free 0
    foreach span [dict get $row_spans $row] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { set free 1 }
    }
    foreach box $blockages {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set free 0 }
    }
    if {$free} { lappend samples [list $x $y] }
  }
}
puts "spares: [llength $samples] free points every $spare_sample_step um"

proc reach {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Lay a diamond lattice over the core: rows one radius apart, points two radii apart, every other row shifted
set radius [dbu $spare_plan_radius]
lassign $spare_lattice_offset offset_x offset_y
set lattice {}
set row 0
for {set y [expr {[$core yMin] + [dbu $offset_y]}]} {$y < [$core yMax] + $radius} {incr y $radius} {
  set x [expr {[$core xMin] + [dbu $offset_x] + ($row % 2 ? $radius : 0) - 2 * $radius}]
  for {} {$x < [$core xMax] + $radius} {incr x [expr {2 * $radius}]} {
    if {$x > [$core xMin] - $radius} { lappend lattice [list $x $y] }
  }
  incr row
}

# Move each lattice point to the nearest free point, dropping those with none within the radius
set sites {}
foreach point $lattice {
  set best ""
  set best_distance $radius
  foreach sample $samples {
    set distance [reach $point $sample]
    if {$distance < $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  if {$best ne "" && $best ni $sites} { lappend sites $best }
}
set lattice_sites [llength $sites]

# Add a site for the free points that the lattice leaves uncovered, most covered first
proc uncovered {samples sites} {
  set left {}
  foreach sample $samples {
    set near 0
    foreach site $sites {
      if {[reach $sample $site] <= $::radius} { set near 1; break }
    }
    if {!$near} { lappend left $sample }
  }
  return $left
}
set left [uncovered $samples $sites]
while {[llength $left]} {
  set best ""
  set best_count -1
  foreach candidate $left {
    set count 0
    foreach sample $left { if {[reach $candidate $sample] <= $radius} { incr count } }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  lappend sites $best
  set left [lmap sample $left { if {[reach $best $sample] <= $radius} continue; set sample }]
}
set added_sites [expr {[llength $sites] - $lattice_sites}]

# Drop sites whose points all lie within reach of another site, last added first
for {set index [expr {[llength $sites] - 1}]} {$index >= 0} {incr index -1} {
  set site [lindex $sites $index]
  set others [lreplace $sites $index $index]
  set needed 0
  foreach sample $samples {
    if {[reach $sample $site] > $radius} continue
    set near 0
    foreach other $others {
      if {[reach $sample $other] <= $radius} { set near 1; break }
    }
    if {!$near} { set needed 1; break }
  }
  if {!$needed} { set sites $others }
}
puts "spares: $lattice_sites lattice sites, $added_sites added for uncovered rows, [llength $sites] kept"
if {[llength [uncovered $samples $sites]]} { flow_fail "the spare sites leave free rows uncovered" }

# Number the clusters north to south, west to east
set sites [lsort -command {apply {{a b} {
  expr {[lindex $a 1] != [lindex $b 1] ? [lindex $b 1] - [lindex $a 1] : [lindex $a 0] - [lindex $b 0]}
}}} $sites]

# Find the ungated clock, and the scan enables that placement has buffered
set clock_net [[$block findBTerm $spare_clock] getNet]
if {$clock_net eq "NULL"} { flow_fail "no net on $spare_clock" }
set enables {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$enable getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend enables [list $x $y [$enable getNet]]
}
if {![llength $enables]} { flow_fail "no scan flip-flop has its enable connected" }

# Take the enable net of the nearest scan flip-flop whose net has a load to spare under the fanout limit of 8
proc nearest_enable {site} {
  set best ""
  set best_distance ""
  foreach enable $::enables {
    set net [lindex $enable 2]
    if {[llength [$net getITerms]] > 8} continue
    set distance [reach $site $enable]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { flow_fail "no scan enable net has room for a spare flip-flop" }
  return $best
}

lassign $::env(TIE_HI) tie_high_cell tie_high_pin
lassign $::env(TIE_LO) tie_low_cell tie_low_pin

# Tie an input to the cluster's low or high net, with a new tie cell after every spare_tie_fanout loads
proc tie {iterm level} {
  global cluster block db tie_count tie_loads tie_net
  if {![dict exists $tie_loads $level] || [dict get $tie_loads $level] >= $::spare_tie_fanout} {
    set cell [expr {$level ? $::tie_high_cell : $::tie_low_cell}]
    set pin [expr {$level ? $::tie_high_pin : $::tie_low_pin}]
    set kind [expr {$level ? "tiehi" : "tielo"}]
    dict incr tie_count $level
    set number [expr {[dict get $tie_count $level] - 1}]
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${cluster}_${kind}_$number]
    set net [odb::dbNet_create $block ${cluster}_[expr {$level ? "high" : "low"}]_$number]
    [$inst findITerm $pin] connect $net
    dict set tie_net $level $net
    dict set tie_loads $level 0
    lappend ::cluster_cells $inst
  }
  $iterm connect [dict get $tie_net $level]
  dict incr tie_loads $level
}

# Build each cluster: gates with every input low and no output net, then a scan flip-flop on the ungated clock
# The flip-flop stays free of dont_touch, because the clock tree builder stops on one (ODB-0370). Its scan input
# stays open until scan stitching puts it on a chain.
set report [open $reports/spares.txt w]
puts $report [format "%-10s %10s %10s %s" cluster x y cells]
set number 0
set spare_count 0
set tie_total 0
foreach site $sites {
  set cluster [format "spare_c%02d" $number]
  set tie_count [dict create 0 0 1 0]
  set tie_loads [dict create]
  set tie_net [dict create]
  set cluster_cells {}
  foreach {cell kind} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${cluster}_$kind]
    if {$inst eq "NULL"} { flow_fail "cannot create ${cluster}_$kind of $cell" }
    lappend cluster_cells $inst
    incr spare_count
    if {[$inst findITerm CLK] ne "NULL"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect [nearest_enable $site]
      tie [$inst findITerm D] 0
      tie [$inst findITerm RESET_B] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { tie $iterm 0 }
    }
  }

  # Keep repair and resizing off the gates, the tie cells and their nets, once their supplies are connected
  global_connect
  foreach inst $cluster_cells {
    if {[$inst findITerm CLK] ne "NULL"} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
    }
  }

  # Stack the cluster on three rows round the site, centred, for detailed placement to legalize
  lassign $site x y
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set rows [dict create -1 {} 0 {} 1 {}]
  set widths [dict create -1 0 0 0 1 0]
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cluster_cells] {
    set narrowest [lindex [lsort -integer -stride 2 -index 1 $widths] 0]
    dict lappend rows $narrowest $inst
    dict incr widths $narrowest [[$inst getMaster] getWidth]
  }
  dict for {offset members} $rows {
    set left [expr {$x - [dict get $widths $offset] / 2}]
    foreach inst $members {
      $inst setLocation $left [expr {$y + $offset * $row_height}]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
  incr tie_total [expr {[dict get $tie_count 0] + [dict get $tie_count 1]}]
  puts $report [format "%-10s %10.2f %10.2f %s" $cluster [microns [lindex $site 0]] [microns [lindex $site 1]] \
    [lmap inst $cluster_cells { $inst getName }]]
  incr number
}
close $report
puts "spares: $number clusters, $spare_count spare cells and $tie_total tie cells"

save_stage 4_spares
