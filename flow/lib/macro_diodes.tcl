# Antenna diodes at the macro pins
#
# The kit's antenna rule, read on the GDS with the metal and the gates inside the macros, counts a driver or diode
# only from the metal that joins it. check_antennas takes an SRAM output's driver as joined at the pin's own layer
# and leaves out the metal inside an SRAM behind an input, so a net across a macro edge can break the rule while
# check_antennas passes it. So each gate that a macro output drives gets a diode beside it, and each macro input a
# diode in the first rows beyond its pin-edge keep-out, unless a standard cell that drives the input's net stands
# as near: that cell's output diffusion joins the net at Metal1, as a diode's does, and the rule counts it alike.
# The diodes go in before global routing and again after every repair that adds or moves such a pin. They are
# sg13g2_antennanp (antenna_diode), the kit's one diode cell.

# Pins to protect: every macro input on a signal net, and every standard-cell input on a net that a macro drives.
# Each entry is {iterm kind}, kind being input or load.
proc macro_diode_pins {} {
  set pins {}
  foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [all_macros]] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend pins [list $iterm input]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set master [[$load getInst] getMaster]
          if {[$master isBlock] || [$master getName] eq $::antenna_diode} continue
          lappend pins [list $load load]
        }
      }
    }
  }
  return $pins
}

# Distance in micrometres from a pin to the nearest diode on its net, or -1 without one. A macro input counts the
# standard cells that drive its net as diodes, each as standing the given extra distance further off.
proc macro_diode_distance {iterm kind {driver_extra 0.0}} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { flow_fail "no shape for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$master getName] ne $::antenna_diode
        && !($kind eq "input" && [$other isOutputSignal] && ![$master isBlock])} continue
    set box [$inst getBBox]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    set distance [microns [expr {$dx + $dy}]]
    if {[$master getName] ne $::antenna_diode} { set distance [expr {$distance + $driver_extra}] }
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

# How far a diode may stand from its pin: a macro input's diode in the first rows beyond the pin-edge keep-out,
# which holds every cell 40 um off the pin, and a load's diode beside the load
proc macro_diode_reach {kind} {
  if {$kind eq "input"} { return [expr {$::pin_edge_keepout + $::macro_diode_input_slack}] }
  return $::macro_diode_load_reach
}

# The rows, and the intervals that placed cells and placement blockages take at each row's height, for placing diodes
# site by site; a row's blocked intervals are those of the blockages and fixed cells, which no diode may overlap.
# Returns {rows taken}: a list of row dicts, and a dict from a row's lower edge to its taken intervals.
proc macro_diode_rows {} {
  set block [ord::get_db_block]
  set rows {}
  set taken [dict create]
  set at [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend at [$box yMin] [llength $rows]
    lappend rows [dict create xmin [$box xMin] xmax [$box xMax] ymin [$box yMin] ymax [$box yMax] \
      site [[$row getSite] getWidth] orient [$row getOrient] blocked {}]
    dict set taken [$box yMin] {}
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $taken [$box yMin]]} continue
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    if {[$inst getPlacementStatus] ni {FIRM COVER}} continue
    foreach index [dict get $at [$box yMin]] {
      set row [lindex $rows $index]
      dict lappend row blocked [list [$box xMin] [$box xMax]]
      lset rows $index $row
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row [lindex $rows $index]
      if {[dict get $row ymax] <= [$box yMin] || [dict get $row ymin] >= [$box yMax]} continue
      dict lappend taken [dict get $row ymin] [list [$box xMin] [$box xMax]]
      dict lappend row blocked [list [$box xMin] [$box xMax]]
      lset rows $index $row
    }
  }
  list $rows $taken
}

# The nearest free site of a row to x for a cell of the given width, at most reach away, or {} when there is none
proc macro_diode_site {row spans x width reach} {
  set origin [dict get $row xmin]
  set site [dict get $row site]
  set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
  set limit [expr {$reach / $site + 1}]
  set near {}
  foreach span $spans {
    if {[lindex $span 1] > $x - $reach - $width && [lindex $span 0] < $x + $reach + $width} { lappend near $span }
  }
  for {set step 0} {$step <= $limit} {incr step} {
    foreach left [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
      if {$left < $origin || $left + $width > [dict get $row xmax]} continue
      set free 1
      foreach span $near {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set free 0; break }
      }
      if {$free} { return $left }
    }
  }
  return {}
}

# Place a diode in the free site nearest its pin within its reach: for a macro input in the rows on the pin's side of
# the macro beyond its keep-out, for a load in the rows round the load's pin. Where no site within reach is free,
# the diode goes on the cells at the pin, fixed so that detailed_placement moves those cells, and joins
# macro_diodes_crowded. Returns the taken intervals with the site added, or flow_fail.
proc place_macro_diode {inst iterm kind rows taken} {
  lassign [$iterm getAvgXY] found x y
  set width [[$inst getMaster] getWidth]
  set reach [dbu [macro_diode_reach $kind]]
  if {$kind eq "input"} {
    set macro [[$iterm getInst] getBBox]
    set below [expr {$y - [$macro yMin] < [$macro yMax] - $y}]
    set near [dbu $::pin_edge_keepout]
  }
  set best {}
  set crowded {}
  foreach row $rows {
    if {$kind eq "input"} {
      if {$below} {
        set gap [expr {[$macro yMin] - [dict get $row ymax]}]
      } else {
        set gap [expr {[dict get $row ymin] - [$macro yMax]}]
      }
      if {$gap < $near} continue
      set dy [expr {[dict get $row ymax] < $y ? $y - [dict get $row ymax] : max(0, [dict get $row ymin] - $y)}]
    } else {
      set dy [expr {max(0, [dict get $row ymin] - $y, $y - [dict get $row ymax])}]
    }
    if {$dy > $reach} continue
    set left [macro_diode_site $row [dict get $taken [dict get $row ymin]] $x $width [expr {$reach - $dy}]]
    if {$left eq ""} {
      # Crowded: the nearest row with a site within 5 um of the pin outside every blockage, fixed cell and other
      # crowded diode, for detailed_placement to make room in by moving the cells round it
      set spans [dict get $row blocked]
      foreach diode $::macro_diodes_crowded {
        set box [$diode getBBox]
        if {[$box yMin] == [dict get $row ymin]} { lappend spans [list [$box xMin] [$box xMax]] }
      }
      set left [macro_diode_site $row $spans $x $width [dbu 5.0]]
      if {$left ne "" && ($crowded eq "" || $dy < [lindex $crowded 0])} { set crowded [list $dy $row $left] }
      continue
    }
    set cost [expr {max(0, $left - $x, $x - $left - $width) + $dy}]
    if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $row $left] }
  }
  if {$best eq ""} {
    if {$crowded eq ""} { flow_fail "no row for the diode of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    set best $crowded
    lappend ::macro_diodes_crowded $inst
  }
  lassign $best cost row left
  $inst setOrient [dict get $row orient]
  $inst setLocation $left [dict get $row ymin]
  $inst setPlacementStatus [expr {[lsearch -exact $::macro_diodes_crowded $inst] >= 0 ? "FIRM" : "PLACED"}]
  dict lappend taken [dict get $row ymin] [list $left [expr {$left + $width}]]
  return $taken
}

# Give every macro pin without a diode within its reach a diode of its own, in a free site; the next
# detailed_placement keeps them there, and makes room for the crowded ones. Returns the number added.
set macro_diodes_crowded {}
proc protect_macro_pins {prefix} {
  set ::macro_diodes_crowded {}
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode]
  if {$master eq "NULL"} { flow_fail "no cell $::antenna_diode" }
  set added [dict create input 0 load 0]
  set counted [dict create input 0 load 0]
  set number 0
  foreach entry [macro_diode_pins] {
    lassign $entry iterm kind
    dict incr counted $kind
    set distance [macro_diode_distance $iterm $kind $::macro_diode_driver_margin]
    if {$distance >= 0 && $distance <= [macro_diode_reach $kind]} continue
    while {[$block findInst ${prefix}_$number] ne "NULL"} { incr number }
    set inst [odb::dbInst_create $block $master ${prefix}_$number]
    [$inst findITerm A] connect [$iterm getNet]
    if {![info exists taken]} { lassign [macro_diode_rows] rows taken }
    set taken [place_macro_diode $inst $iterm $kind $rows $taken]
    dict incr added $kind
  }
  puts [format "diodes: %s: %d macro inputs and %d gates that macros drive; %d and %d diodes added, %d of them on cells" \
    $prefix [dict get $counted input] [dict get $counted load] [dict get $added input] [dict get $added load] \
    [llength $::macro_diodes_crowded]]
  return [expr {[dict get $added input] + [dict get $added load]}]
}

# After legalization: every macro pin must have a diode within its reach
proc check_macro_diodes {when} {
  set missing 0
  set worst [dict create input 0.0 load 0.0]
  foreach entry [macro_diode_pins] {
    lassign $entry iterm kind
    set distance [macro_diode_distance $iterm $kind]
    if {$distance < 0 || $distance > [macro_diode_reach $kind]} {
      incr missing
      if {$missing <= 10} {
        puts [format "diodes: %s/%s (%s) has no diode within %.1f um, the nearest at %s" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] $kind [macro_diode_reach $kind] $distance]
      }
      continue
    }
    if {$distance > [dict get $worst $kind]} { dict set worst $kind $distance }
  }
  puts [format "diodes: %s: the farthest diode %.1f um from its macro input, %.1f um from its load" $when \
    [dict get $worst input] [dict get $worst load]]
  if {$missing} { flow_fail "$missing macro pins without a diode within reach $when" }
}

# Let the crowded diodes move again once detailed_placement has made room for them
proc release_crowded_diodes {} {
  foreach diode $::macro_diodes_crowded { $diode setPlacementStatus PLACED }
  set ::macro_diodes_crowded {}
}

# Free the held cells within reach of each crowded diode, so that detailed_placement can make room for it where the
# cells round it are LOCKED (a repair round on the routed database); returns the number freed
proc free_cells_round_crowded_diodes {} {
  set block [ord::get_db_block]
  set reach [dbu [expr {max($::macro_diode_load_reach, $::pin_edge_keepout + $::macro_diode_input_slack)}]]
  set freed 0
  foreach diode $::macro_diodes_crowded {
    set box [$diode getBBox]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "LOCKED"} continue
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
          || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  return $freed
}

# Add diodes and legalize until a pass adds none, up to four passes, since making room for a crowded diode can move
# a driver out of its input's reach; a driver counts as a diode only within macro_diode_driver_margin of the reach
# here, and check_macro_diodes judges the result against the whole reach. With free_held set, the held cells round each crowded diode are freed first (repair rounds on
# the routed database).
proc place_macro_diodes {prefix {free_held 0}} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    if {![protect_macro_pins $prefix]} break
    if {$free_held && [llength $::macro_diodes_crowded]} {
      puts "diodes: [free_cells_round_crowded_diodes] placed cells freed round [llength $::macro_diodes_crowded] crowded diodes"
    }
    detailed_placement
    release_crowded_diodes
  }
}
