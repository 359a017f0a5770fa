# Scan stitching stage

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_place
read_flow_constraints
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

proc location {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}

proc port_location {name} {
  set box [[$::block findBTerm $name] getBBox]
  list [microns [$box xMin]] [microns [$box yMin]]
}

# Drop a tie cell whose net has no load left
proc remove_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::removed_ties
  }
}
set removed_ties 0

# Give the excluded flip-flops back their plain masters, so that they leave the scan enable and the chains
set excluded {}
foreach inst [$block getInsts] {
  if {![dict exists $scan_plain_masters [[$inst getMaster] getName]]} continue
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} { lappend excluded $inst; break }
  }
}
set restored 0
foreach inst $excluded {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set tie_net [[$inst findITerm SCD] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  remove_unloaded_tie $tie_net
  set plain [odb::dbInst_create $block [$db findMaster [dict get $scan_plain_masters $master]] $name]
  dict for {pin net} $nets {
    if {$pin ni {SCD SCE}} { [$plain findITerm $pin] connect $net }
  }
  $plain setOrient $orient
  $plain setLocation $x $y
  $plain setPlacementStatus PLACED
  incr restored
}
puts "scan: $restored excluded flip-flops ($scan_excluded) back to plain flip-flops"

# Find each scan flip-flop's clock domain by tracing its clock back to a port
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
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain ni $scan_domains} { flow_fail "scan flip-flop [$inst getName] is clocked from '$domain', not from $scan_domains" }
  set first_stage 0
  foreach pattern $scan_first_stages { if {[string match $pattern [$inst getName]]} { set first_stage 1 } }
  lappend flops [list $inst {*}[location $inst] $domain $first_stage]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} { flow_fail "only $flop_count scan flip-flops for $scan_chains chains" }
puts "scan: $flop_count scan flip-flops in [llength $scan_domains] clock domains"

# Cost of a scan connection: Manhattan length, and a large step for a change of clock domain
set domain_change_cost 5000.0
proc step {x1 y1 d1 x2 y2 d2} {
  expr {abs($x1 - $x2) + abs($y1 - $y2) + ($d1 ne $d2 && $d1 ne "" && $d2 ne "" ? $::domain_change_cost : 0.0)}
}

# Improve a chain by reversing stretches of it (2-opt), its two ports fixed at the ends
# Each point of the path is {x y domain item}; a stretch is reversed where that shortens the chain.
set untangle_window 150
proc untangle {path} {
  set last [expr {[llength $path] - 2}]
  for {set pass 0} {$pass < 30} {incr pass} {
    set gain 0.0
    for {set i 0} {$i < $last} {incr i} {
      lassign [lindex $path $i] ax ay ad
      lassign [lindex $path [expr {$i + 1}]] bx by bd
      set before [step $ax $ay $ad $bx $by $bd]
      set end [expr {min($last, $i + $::untangle_window)}]
      for {set j [expr {$i + 2}]} {$j <= $end} {incr j} {
        lassign [lindex $path $j] cx cy cd
        lassign [lindex $path [expr {$j + 1}]] dx dy dd
        set delta [expr {[step $ax $ay $ad $cx $cy $cd] + [step $bx $by $bd $dx $dy $dd] - $before - [step $cx $cy $cd $dx $dy $dd]}]
        if {$delta < -0.01} {
          set from [expr {$i + 1}]
          set path [lreplace $path $from $j {*}[lreverse [lrange $path $from $j]]]
          set gain [expr {$gain - $delta}]
          lassign [lindex $path $from] bx by bd
          set before [step $ax $ay $ad $bx $by $bd]
        }
      }
    }
    if {$gain < 1.0} break
  }
  return $path
}

# Cut the flip-flops by x into one strip for each chain, west to east, as the scan ports stand
set flops [lsort -real -index 1 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set next [expr {($chain + 1) * $flop_count / $scan_chains}]
  set strip [lrange $flops $first [expr {$next - 1}]]
  set first $next

  # Start the chain up the strip's western half and back down its eastern half, in rows
  set row_height 30.0
  set strip [lsort -real -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach side [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {increasing decreasing} {
    set rows [dict create]
    foreach flop $side { dict lappend rows [expr {int([lindex $flop 2] / $row_height)}] $flop }
    set west_first 1
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set members [lsort -real -[expr {$west_first ? "increasing" : "decreasing"}] -index 1 [dict get $rows $row]]
      lappend order {*}$members
      set west_first [expr {!$west_first}]
    }
  }

  # Untangle it between its two ports
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  lassign [port_location $in_port] in_x in_y
  lassign [port_location $out_port] out_x out_y
  set path [list [list $in_x $in_y "" $in_port]]
  foreach flop $order { lappend path [list [lindex $flop 1] [lindex $flop 2] [lindex $flop 3] $flop] }
  lappend path [list $out_x $out_y "" $out_port]
  set order [lmap point [lrange [untangle $path] 1 end-1] { lindex $point 3 }]

  # Keep a synchronizer's first stage off the chain's end and off a change of clock domain, where it would also
  # drive the scan output or a lockup latch. Move it in front of the nearest flip-flop of its own domain.
  for {set i 0} {$i < [llength $order]} {incr i} {
    set here [lindex $order $i]
    set next [lindex $order [expr {$i + 1}]]
    if {![lindex $here 4] || ($next ne "" && [lindex $next 3] eq [lindex $here 3])} continue
    set rest [lreplace $order $i $i]
    set target -1
    for {set distance 0} {$distance < [llength $rest] && $target < 0} {incr distance} {
      foreach j [list [expr {$i - 1 - $distance}] [expr {$i + $distance}]] {
        set candidate [lindex $rest $j]
        if {$j >= 0 && $candidate ne "" && [lindex $candidate 3] eq [lindex $here 3] && ![lindex $candidate 4]} {
          set target $j
          break
        }
      }
    }
    if {$target < 0} { flow_fail "chain $chain has no flip-flop of [lindex $here 3] to follow [[lindex $here 0] getName]" }
    set order [linsert $rest $target $here]
  }
  foreach here $order next [lrange $order 1 end] {
    if {[lindex $here 4] && ($next eq "" || [lindex $next 3] ne [lindex $here 3])} {
      flow_fail "chain $chain leaves [[lindex $here 0] getName] before a change of domain or the scan output"
    }
  }
  lappend chains $order
  puts "scan: chain $chain ordered, [llength $order] flip-flops"
}

# Stitch each chain from its scan input to its scan output, with a lockup latch at each change of clock domain
lassign $lockup_latch latch_cell latch_data latch_enable latch_output latch_reset
lassign $::env(TIE_HI) tie_high_cell tie_high_pin
set latch_master [$db findMaster $latch_cell]
set tie_high_master [$db findMaster $tie_high_cell]
set latches 0
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-6s %-10s %s" chain index domain instance]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
  set domain ""
  set index 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y flop_domain
    if {$domain ne "" && $flop_domain ne $domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
      [$latch findITerm $latch_data] connect $net
      [$latch findITerm $latch_enable] connect $previous_clock
      set tie [odb::dbInst_create $block $tie_high_master "scan_lockup_tie_$latches"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$latches"]
      [$tie findITerm $tie_high_pin] connect $tie_net
      [$latch findITerm $latch_reset] connect $tie_net
      set net [odb::dbNet_create $block "scan_lockup_out_$latches"]
      [$latch findITerm $latch_output] connect $net
      foreach cell [list $latch $tie] {
        $cell setLocation [dbu $previous_x] [dbu $previous_y]
        $cell setPlacementStatus PLACED
      }
      puts $report [format "%-6d %-6s %-10s %s" $chain - lockup [$latch getName]]
      incr latches
    }
    set data [$inst findITerm SCD]
    set tie_net [$data getNet]
    $data disconnect
    remove_unloaded_tie $tie_net
    $data connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm Q] connect $net
    }
    set domain $flop_domain
    set previous_clock [[$inst findITerm CLK] getNet]
    lassign [list $x $y] previous_x previous_y
    puts $report [format "%-6d %-6d %-10s %s" $chain $index $domain [$inst getName]]
    incr index
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  $output disconnect
  remove_unloaded_tie $tie_net
  $output connect $net
}
close $report
puts "scan: $latches lockup latches, $removed_ties tie cells removed"

# Measure the chains as the floorplan check does, from cell origins and pins, port wiring included
set wire 0.0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [port_location "scan_in\[$chain\]"] x y
  set order [lindex $chains $chain]
  foreach flop $order {
    set wire [expr {$wire + abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    lassign [lrange $flop 1 2] x y
  }
  lassign [port_location "scan_out\[$chain\]"] out_x out_y
  set wire [expr {$wire + abs($out_x - $x) + abs($out_y - $y)}]
  lappend lengths [llength $order]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set handle [open $reports/scan_summary.txt w]
foreach line [list \
    [format "%-34s %8d" "chains" $scan_chains] \
    [format "%-34s %8d" "scan flip-flops" $flop_count] \
    [format "%-34s %8s" "chain lengths" "$shortest to $longest"] \
    [format "%-34s %8.2f" "length spread, %" [expr {100.0 * ($longest - $shortest) / $longest}]] \
    [format "%-34s %8d" "lockup latches" $latches] \
    [format "%-34s %8d" "plain flip-flops off the chains" $restored] \
    [format "%-34s %8.0f" "scan wire, um" $wire] \
    [format "%-34s %8.2f" "scan wire a flip-flop, um" [expr {$wire / $flop_count}]]] {
  puts $handle $line
  puts "scan: $line"
}
close $handle

# Buffer every port, scan ports included, and repair the new scan connections
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
if {[catch {check_placement -verbose} message]} { flow_fail "illegal placement: $message" }
global_connect

save_stage 5_scan
