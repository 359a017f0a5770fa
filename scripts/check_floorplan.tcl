# Floorplan and scan target check

source $::env(SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "floorplan: checking $::env(CHECK_DB) against $::env(SETTINGS)"

proc complain {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc um {value} {
  expr {double($value) / $::units}
}

# Floorplan targets
set target_utilization 53.0
set target_aspect 1.5
set target_rows {
  north        top    down {u_pt0 u_dt0 u_dt1}
  centre_upper centre up   {u_pt1 u_dt2 u_dt3}
  centre_lower centre down {u_fb0 u_fb1 u_ct0}
  south        bottom up   {u_fb2 u_fb3 u_ct1}
}
set target_edges {
  rx_* west st_* west fab_* east ring_* south tck south trst_n south tms south tdi south tdo south tdo_en south
  scan_* south test_mode south core_clk south core_rst_n south
}
set top_signal_layer Metal5
set target_chains 16
set target_balance_pct 1.0
set target_wire_per_flop 25.0

# Find the macro inside a wrapper instance
proc macro_of {wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}.*" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    complain "found [llength $found] macros inside $wrapper"
    return ""
  }
  return [lindex $found 0]
}

# Tell from the LEF which way a master's signal pins face in an orientation
proc pin_side {master orient} {
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$mterm getBBox]
    if {[$box yMin] < [$master getHeight] / 2} { incr low } else { incr high }
  }
  set unturned [expr {$low >= $high ? "down" : "up"}]
  if {$orient in {MX R180}} { return [expr {$unturned eq "down" ? "up" : "down"}] }
  if {$orient in {R0 MY}} { return $unturned }
  return sideways
}

# Edge of the die that a port's pin touches
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}

# Outline
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set aspect [expr {$die_width / $die_height}]
puts [format "floorplan: die %.2f x %.2f um, aspect %.3f, core %.2f x %.2f um" $die_width $die_height $aspect \
  [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {[$core yMax] - [$core yMin]}]]]
if {abs($aspect - $target_aspect) > 0.005 * $target_aspect} { complain "die aspect $aspect is not $target_aspect" }

# Utilization
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set placed [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
set planned [expr {100.0 * ($macro_area + $planned_cell_area) / $core_area}]
puts [format "floorplan: utilization %.1f%% now (cells %.0f um2, macros %.0f um2), %.1f%% planned with %.0f um2 of final cells" \
  $placed $cell_area $macro_area $planned $planned_cell_area]
if {abs($planned_utilization - $target_utilization) > 0.01} {
  complain "the settings plan $planned_utilization% utilization, the target is $target_utilization%"
}
if {abs($planned - $target_utilization) > $utilization_tolerance} {
  complain [format "the outline gives %.1f%% with the planned cell area, not %.1f%% within %.1f points" $planned $target_utilization $utilization_tolerance]
}
set recorded [odb::dbDoubleProperty_find $block scan_netlist_area_um2]
if {$recorded eq "NULL"} {
  complain "the database holds no scan netlist area, so the final utilization cannot be projected"
} elseif {[$recorded getValue] >= 0.5 * $planned_cell_area / $area_growth_after_placement} {
  set scan_area [$recorded getValue]
  set projected [expr {100.0 * ($macro_area + $scan_area * $area_growth_after_placement) / $core_area}]
  set fitting [expr {($macro_area + $scan_area * $area_growth_after_placement) / ($target_utilization / 100.0)}]
  puts [format "floorplan: utilization projected %.1f%% from the scan netlist's %.0f um2 and %.0f%% growth; %.2f mm2 of core would give %.0f%%" \
    $projected $scan_area [expr {100 * ($area_growth_after_placement - 1)}] [expr {$fitting / 1e6}] $target_utilization]
  if {abs($projected - $target_utilization) > $utilization_tolerance} {
    complain [format "the projected final utilization %.1f%% misses %.1f%% by more than %.1f points" $projected $target_utilization $utilization_tolerance]
  }
} else {
  puts [format "NOT CHECKED: projected final utilization, because the scan netlist holds %.0f um2 of cells, under half of the planned area" [$recorded getValue]]
}

# Settings against the targets: rows, members and the way their pins face
set settings_rows {}
foreach {row orient edge members} $macro_rows {
  dict set settings_rows $row [list $orient $edge [lsearch -all -inline -not -exact $members gap]]
}
foreach {row edge facing members} $target_rows {
  if {![dict exists $settings_rows $row]} {
    complain "the settings have no $row row"
    continue
  }
  lassign [dict get $settings_rows $row] orient settings_edge settings_members
  if {$settings_members ne $members} { complain "the settings put $settings_members in the $row row, the target is $members" }
  if {$settings_edge ne $edge} { complain "the settings put the $row row against $settings_edge, the target is $edge" }
  foreach member $settings_members {
    set inst [macro_of $member]
    if {$inst eq ""} continue
    set side [pin_side [$inst getMaster] $orient]
    if {$side ne $facing} {
      complain "the settings turn the $row row $orient, which faces the pins of $member $side, away from its channel"
    }
  }
}
if {$spine_width < 150.0 || $spine_width > 200.0} { complain "the settings make the spines $spine_width um wide, not about 170" }
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] low high
  foreach layer [list $low $high] {
    if {[$tech findLayer $layer] eq "NULL"} { complain "the $name layer range $range names no layer $layer" }
  }
  if {[$tech findLayer $high] ne "NULL" && [[$tech findLayer $high] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    complain "the settings route $name nets up to $high, above $top_signal_layer"
  }
}

# Macros against the settings: orientation, rows against the edges, spines
set spine_west [expr {[$core xMin] + round($spine_width * $units) - 5 * $units}]
set spine_east [expr {[$core xMax] - round($spine_width * $units) + 5 * $units}]
set halo [expr {round($macro_halo * $units)}]
set keepout [expr {round($pin_edge_keepout * $units)}]
foreach {row orient edge members} $macro_rows {
  foreach member [lsearch -all -inline -not -exact $members gap] {
    set inst [macro_of $member]
    if {$inst eq ""} continue
    set box [$inst getBBox]
    set actual [$inst getOrient]
    set side [pin_side [$inst getMaster] $actual]
    puts [format "floorplan: %-8s %-12s %-3s pins %-4s at (%.2f, %.2f)" $member $row $actual $side [um [$box xMin]] [um [$box yMin]]]
    if {$actual ne $orient} { complain "$member is placed $actual, the settings say $orient" }
    if {$edge eq "top" && [$box yMax] != [$core yMax]} { complain "$member is not against the core's top edge" }
    if {$edge eq "bottom" && [$box yMin] != [$core yMin]} { complain "$member is not against the core's bottom edge" }
    if {$edge ne "top" && ([$box xMin] < $spine_west || [$box xMax] > $spine_east)} { complain "$member reaches into a spine" }

    # Keep-outs: no row within the halo, and a blockage along the pin edge
    foreach row_object [$block getRows] {
      set area [$row_object getBBox]
      if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo &&
          [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
        complain "row [$row_object getName] lies within the $macro_halo um halo of $member"
        break
      }
    }
    if {$side eq "down"} {
      set want_low [expr {max([$core yMin], [$box yMin] - $keepout)}]
      set want_high [$box yMin]
    } else {
      set want_low [$box yMax]
      set want_high [expr {min([$core yMax], [$box yMax] + $keepout)}]
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= $want_low && [$area yMax] >= $want_high} { set covered 1 }
    }
    if {$want_high > $want_low && !$covered} { complain "$member has no $pin_edge_keepout um keep-out along its pin edge" }
  }
}

# Pins: each port on its edge and on a layer for signals
set south_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} { lappend south_row [$inst getBBox] }
}
set south_row [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $south_row]
set gap_low 0
set gap_high 0
for {set i 1} {$i < [llength $south_row]} {incr i} {
  set low [[lindex $south_row [expr {$i - 1}]] xMax]
  set high [[lindex $south_row $i] xMin]
  if {$high - $low > $gap_high - $gap_low} { lassign [list $low $high] gap_low gap_high }
}
set groups [dict create west 0 gap 0 east 0]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  set wanted ""
  foreach {pattern target} $target_edges {
    if {[string match $pattern $name]} { set wanted $target; break }
  }
  if {$wanted eq ""} { complain "port $name has no target edge" } elseif {$edge ne $wanted} { complain "port $name is on the $edge edge, the target is $wanted" }
  set bpin [lindex [$bterm getBPins] 0]
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} { complain "port $name is on [$layer getName]" }
  }
  set x [expr {([[$bpin getBBox] xMin] + [[$bpin getBBox] xMax]) / 2}]
  if {[string match scan_* $name]} {
    if {$x <= [[lindex $south_row 0] xMin]} {
      dict incr groups west
    } elseif {$x >= $gap_low && $x <= $gap_high} {
      dict incr groups gap
    } elseif {$x >= [[lindex $south_row end] xMax]} {
      dict incr groups east
    } else {
      complain "scan port $name is in none of the three scan groups"
    }
  }
  if {$name in {core_clk core_rst_n} && ($x < $gap_low || $x > $gap_high)} { complain "$name is not in the south centre gap" }
}
puts "floorplan: $ports ports checked; scan ports [dict get $groups west] west, [dict get $groups gap] centre, [dict get $groups east] east"
dict for {group count} $groups {
  if {!$count} { complain "the $group scan group is empty" }
}

# Signal wiring stays on Metal1 to Metal5
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr wired
}
# A routed database is checked for its cells and chains, and its wiring is left to sign-off's routing check
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
if {$wired && $routed} {
  puts "NOT CHECKED: the layers of $wired wired signal nets, which sign-off's routing check reads"
} elseif {$wired} {
  complain "$wired signal nets are wired, and this check reads no wiring; routed layers are for sign-off's routing check"
} else {
  puts "floorplan: no signal wiring yet; routing layers in the settings are $signal_layers for signals and $clock_layers for clocks"
}

# Scan chains: trace each from its scan input to its scan output
proc scan_loads {net {depth 0}} {
  set found {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ([string match sg13g2_dllrq* $master] && $pin eq "D")} { lappend found $iterm }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} { lappend buffers [$iterm getInst] }
  }
  # Follow buffers and delay cells only where the net feeds no scan input directly
  if {![llength $found] && $depth < 8} {
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      if {$output ne "NULL"} { lappend found {*}[scan_loads $output [expr {$depth + 1}]] }
    }
  }
  return $found
}
proc scan_end {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          set name [scan_end $output [expr {$depth + 1}]]
          if {$name ne ""} { return $name }
        }
      }
    }
  }
  return ""
}
# Trace a clock net back through buffers and clock gates to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
proc matches {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

# Flip-flops off the chains: only the excluded ones, and those without a scan input
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL" || [$inst findITerm SCD] ne "NULL"} continue
  if {![matches [$inst getName] $scan_excluded]} {
    complain "flip-flop [$inst getName] is no scan flip-flop and is not excluded from the chains"
  } else {
    incr plain_flops
  }
}

set scan_flops 0
set stitched 0
set chained [dict create]
set excluded_scan {}
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL" || [string match *gcp* [[$inst getMaster] getName]]} continue
  if {[matches [$inst getName] $scan_excluded]} { lappend excluded_scan [$inst getName] }
  incr scan_flops
  set net [$data getNet]
  if {$net eq "NULL"} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {!$tied} { incr stitched }
}
if {!$stitched} {
  puts "NOT CHECKED: scan chains ($target_chains chains, lengths within $target_balance_pct%, $target_wire_per_flop um a flip-flop), because none is stitched yet; $scan_flops scan flip-flops hold their scan inputs low or open"
} else {
  if {[llength $excluded_scan]} {
    complain "[llength $excluded_scan] excluded flip-flops are still scan flip-flops, [lindex $excluded_scan 0] among them"
  }
  set lengths {}
  set wire 0.0
  set latches 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set last [$bterm getBBox]
    set length 0
    set steps 0
    set domain ""
    set latch_domain ""
    set previous ""
    set foreign {}
    set unlatched {}
    while {1} {
      set next [scan_loads $net]
      set end [scan_end $net]
      if {$end ne "" && ![llength $next]} {
        set port [[$block findBTerm $end] getBBox]
        set wire [expr {$wire + [um [expr {abs([$port xMin] - [$last xMin]) + abs([$port yMin] - [$last yMin])}]]}]
        if {$end ne "scan_out\[$chain\]"} { complain "chain $chain ends at $end" }
        if {$previous ne "" && [matches $previous $scan_first_stages]} { complain "chain $chain ends on the synchronizer stage $previous" }
        break
      }
      if {[llength $next] != 1 || [incr steps] > 100000} {
        complain "chain $chain breaks after $length flip-flops at net [$net getName]"
        break
      }
      set inst [[lindex $next 0] getInst]
      set box [$inst getBBox]
      set wire [expr {$wire + [um [expr {abs([$box xMin] - [$last xMin]) + abs([$box yMin] - [$last yMin])}]]}]
      set last $box
      if {[[[lindex $next 0] getMTerm] getName] eq "SCD"} {
        incr length
        dict set chained [$inst getName] $chain
        set flop_domain [clock_root [[$inst findITerm CLK] getNet]]
        if {$flop_domain ni $scan_domains} { dict lappend foreign $chain [$inst getName] }
        if {$domain ne "" && $flop_domain ne $domain && $latch_domain ne $domain} { dict lappend unlatched $chain [$inst getName] }
        set domain $flop_domain
        set latch_domain ""
        set previous [$inst getName]
      } else {
        incr latches
        set latch_domain [clock_root [[$inst findITerm [lindex $lockup_latch 2]] getNet]]
        if {[[$inst findITerm [lindex $lockup_latch 4]] getNet] eq "NULL"} { complain "lockup latch [$inst getName] has its reset open" }
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
      }
      if {$output eq ""} { complain "chain $chain stops at [$inst getName]"; break }
      set net $output
    }
    if {[dict exists $foreign $chain]} {
      complain "chain $chain holds [llength [dict get $foreign $chain]] flip-flops from outside $scan_domains, [lindex [dict get $foreign $chain] 0] among them"
    }
    if {[dict exists $unlatched $chain]} {
      complain "chain $chain changes clock domain [llength [dict get $unlatched $chain]] times without a lockup latch, first at [lindex [dict get $unlatched $chain] 0]"
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set total [tcl::mathop::+ {*}$lengths]
  puts [format "floorplan: %d chains, %d to %d flip-flops, %d lockup latches, %.1f um of scan wire a flip-flop, %d flip-flops off the chains" \
    [llength $lengths] $shortest $longest $latches [expr {$wire / max(1, $total)}] $plain_flops]
  if {$total != $scan_flops} { complain "the chains hold $total of $scan_flops scan flip-flops" }
  if {$longest > 0 && 100.0 * ($longest - $shortest) / $longest > $target_balance_pct} { complain "chain lengths differ by more than $target_balance_pct%" }
  if {$wire / max(1, $total) > $target_wire_per_flop} { complain "scan wire exceeds $target_wire_per_flop um a flip-flop" }
}

# Spare cells
source [file join [file dirname [info script]] check_spares.tcl]

if {$failures} {
  puts "FAIL: $failures floorplan or scan targets missed"
  exit 1
}
puts "PASS: floorplan targets met"
