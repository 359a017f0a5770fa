# One round of antenna, electrical and timing repair on the routed database
#
# The make recipe runs up to eco_rounds rounds. Each reads the database of the round before (ECO_IN) with the
# extraction made from it in a session of its own, repairs, routes only the nets that changed, and writes ECO_OUT.
# A round that finds nothing to repair writes ECO_OUT.clean instead, and the recipe stops there. Repair times new
# and changed nets from estimates; the next round's extraction shows what routing made of them (in run r09 a
# single round estimated +0.03 ns of setup, and the routed result gave -0.89 ns at sign-off).

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_electrical.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set eco_round $::env(ECO_ROUND)
load_stage_corners $eco_in
set ::clock_tree_built 1
read_scan_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires from the extraction made in its own session
read_spef -corner slow $build/${eco_in}_slow.spef
read_spef -corner fast $build/${eco_in}_fast.spef

# Read each macro input's gate area and its metal inside the macro from the macro LEFs. A pin with gates at several
# layers is taken at its lowest gate layer with all its gate area.
proc macro_antenna_areas {} {
  set areas [dict create]
  foreach lef $::env(MACRO_LEFS) {
    set handle [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
      if {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)\s+LAYER\s+(\S+)} $line -> area layer]} {
        if {![dict exists $areas $macro $pin gate]} {
          dict set areas $macro $pin gate 0.0
          dict set areas $macro $pin gate_layer $layer
        }
        dict set areas $macro $pin gate [expr {[dict get $areas $macro $pin gate] + $area}]
      } elseif {[regexp {^\s*ANTENNAPARTIALMETALAREA\s+(\S+)\s+LAYER\s+(\S+)} $line -> area layer]} {
        dict set areas $macro $pin metal $layer $area
      }
    }
    close $handle
  }
  if {![dict size $areas]} { flow_fail "no antenna areas in $::env(MACRO_LEFS)" }
  return $areas
}
set macro_areas [macro_antenna_areas]

# Macro inputs whose antenna ratio counts over this limit get a buffer
# check_antennas leaves out the metal inside a macro (ANTENNAPARTIALMETALAREA), so it passed FB1's A_ADDR[4] and
# PT1's A_ADDR[7] in run r17 at 165 and 166, which the kit's deck, counting a diode only where it joins at the layer
# checked, read as 239.6 and 229.2. The limit keeps the 10% margin of repair_antennas under the rule's 200; on
# r17 the deck read 1.2 to 1.3 more than this sum.
set eco_macro_antenna_limit 180.0

# Add a macro input's own metal to the ratios that check_antennas gives its pin, layer by layer, and sum the
# layers from the gate's layer up at which no diffusion has joined the pin's wire yet, as the deck does. A layer that
# the wire does not use keeps the state of the layer below it.
proc macro_pin_ratio {report name gate_level gate internal} {
  set tech [ord::get_db_tech]
  set inside 0
  set found 0
  set layer ""
  set partial ""
  set layers [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> other]} {
      set inside [expr {$other eq $name}]
      if {$inside} { set found 1 }
      continue
    }
    if {!$inside} continue
    if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set partial ""
      continue
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} continue
    if {$partial eq "" && [regexp {Partial area ratio:\s+(\S+)} $line -> partial]} continue
    if {![regexp {Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> required]} continue
    if {$partial eq ""} { flow_fail "no partial area ratio for $name on $layer" }
    set open [expr {abs($required - [[$tech_layer getDefaultAntennaRule] getCAR]) < 0.01}]
    dict set layers [$tech_layer getRoutingLevel] [list $partial $open]
  }
  if {!$found || ![dict size $layers]} { flow_fail "check_antennas gave no figures for $name" }

  set sum 0.0
  set worst 0.0
  set worst_layer ""
  set protected 0
  foreach tech_layer [$tech getLayers] {
    if {[$tech_layer getType] ne "ROUTING"} continue
    set level [$tech_layer getRoutingLevel]
    set partial 0.0
    if {[dict exists $layers $level]} {
      lassign [dict get $layers $level] partial open
      if {!$open} { set protected 1 }
    }
    if {$protected || $level < $gate_level} continue
    set own 0.0
    if {[dict exists $internal [$tech_layer getName]]} { set own [expr {[dict get $internal [$tech_layer getName]] / $gate}] }
    set sum [expr {$sum + $partial + $own}]
    if {$sum > $worst} {
      set worst $sum
      set worst_layer [$tech_layer getName]
    }
  }
  list $worst $worst_layer
}

# Write the macro inputs over the limit into antenna_macro.rpt in check_antennas' form, and count them. Pins on nets
# that check_antennas flags itself are left to the diodes of repair_antennas, and read again in the next round: on
# run r17's routed database 69 pins were over the limit, most of them on such nets, and 22 were left at the end.
proc count_macro_antennas {flagged} {
  set reports [dict create]
  set count 0
  set left 0
  set handle [open $::reports/antenna_macro.rpt w]

  # Stop check_antennas writing each net's figures over antenna_eco.rpt, the last report file it was given
  ant::set_report_file_name ""
  foreach inst [all_macros] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $::macro_areas $master $pin gate]} continue
      set net [[$iterm getNet] getName]
      if {![dict exists $reports $net]} {
        utl::redirectStringBegin
        check_antennas -net $net -verbose
        dict set reports $net [utl::redirectStringEnd]
      }
      set internal {}
      if {[dict exists $::macro_areas $master $pin metal]} { set internal [dict get $::macro_areas $master $pin metal] }
      set gate_layer [[ord::get_db_tech] findLayer [dict get $::macro_areas $master $pin gate_layer]]
      lassign [macro_pin_ratio [dict get $reports $net] [$inst getName]/$pin [$gate_layer getRoutingLevel] \
        [dict get $::macro_areas $master $pin gate] $internal] ratio layer
      if {$ratio <= $::eco_macro_antenna_limit} continue
      if {[dict exists $flagged $net]} {
        incr left
        continue
      }
      incr count
      puts $handle "Net: $net"
      puts $handle [format "  Pin: %s/%s (%s) ratio %.1f on %s with the macro's own metal" [$inst getName] $pin $master $ratio $layer]
      puts [format "eco: round %d: %s/%s on %s: antenna ratio %.1f on %s with the macro's own metal" \
        $::eco_round [$inst getName] $pin $net $ratio $layer]
    }
  }
  close $handle
  if {$left} { puts "eco: round $::eco_round: $left more macro inputs over the limit on nets that check_antennas flags" }
  return $count
}

# Check the antennas into antenna_eco.rpt, which is written empty when no net breaks a rule, and the macro inputs
# into antenna_macro.rpt. Returns the number of both.
proc count_antennas {} {
  file delete $::reports/antenna_eco.rpt
  set ::antenna_nets [check_antennas -report_file $::reports/antenna_eco.rpt]
  if {![file exists $::reports/antenna_eco.rpt]} { close [open $::reports/antenna_eco.rpt w] }
  set flagged [dict create]
  set handle [open $::reports/antenna_eco.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} { dict set flagged $net 1 }
  }
  close $handle
  if {[dict size $flagged] != $::antenna_nets} {
    flow_fail "antenna_eco.rpt names [dict size $flagged] nets, check_antennas counted $::antenna_nets"
  }
  set ::macro_antennas [count_macro_antennas $flagged]
  expr {$::antenna_nets + $::macro_antennas}
}

# Find the worst slew at a register clock pin, in the measure that split_clock_nets reads
proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [[lindex [$pin vertices] 0] slew rise max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# Find the core_clk port registers that the routed tree clocks more than the target before the tree's mean
# arrival, earliest first, each with its lead in ns. Port registers take data from an input port or drive an output
# port through logic only, clock sources and the scan enable aside, as the clock report traces them.
proc early_port_registers {} {
  set clock_sources [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_sources [get_full_name $source] 1 }
  }
  set async_pins [dict create]
  foreach pin [all_registers -async_pins] { dict set async_pins [get_full_name $pin] 1 }
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] {
    if {![dict exists $async_pins [get_full_name $pin]]} { dict set data_pins [get_full_name $pin] [get_full_name [$pin instance]] }
  }
  set port_registers [dict create]
  foreach port [all_inputs] {
    if {[dict exists $clock_sources [get_full_name $port]] || [get_full_name $port] eq "scan_en"} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[dict exists $data_pins [get_full_name $pin]]} { dict set port_registers [dict get $data_pins [get_full_name $pin]] 1 }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {![get_property $pin is_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
    }
  }
  set latencies [dict get [::clock_arrival::latencies] $::port_skew_clock]
  set total 0.0
  dict for {pin corners} $latencies { set total [expr {$total + [dict get $corners slow]}] }
  set mean [expr {$total / [dict size $latencies]}]
  set early {}
  dict for {pin corners} $latencies {
    set name [get_full_name [$pin instance]]
    set lead [expr {$mean - [dict get $corners slow]}]
    if {[dict exists $port_registers $name] && $lead > $::port_skew_target} {
      lappend early [list $name [expr {$lead * 1e9}] [sta::sta_to_db_inst [$pin instance]]]
    }
  }
  lsort -real -decreasing -index 1 $early
}

# Give each early port register a delay cell of its own on its clock pin, beside it
proc delay_early_port_registers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_delay_cell]
  set added 0
  foreach entry [early_port_registers] {
    lassign $entry name lead inst
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    incr added
    set delay [odb::dbInst_create $block $master port_clock_delay_${::eco_round}_$added]
    set delayed [odb::dbNet_create $block port_clock_delay_${::eco_round}_net_$added]
    $delayed setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $delayed
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    $delay setLocation {*}[outside_macros {*}[lrange [$clock_pin getAvgXY] 1 2]]
    $delay setPlacementStatus PLACED
    puts [format "eco: round %d: %s clocked %.3f ns before the %s mean gets %s" $::eco_round $name $lead \
      $::port_skew_clock [$delay getName]]
  }
  puts "eco: round $::eco_round: $added early port registers delayed"
}

proc report_state {when} {
  set antennas [count_antennas]
  set label [string map {" " _ , ""} $when]
  file copy -force $::reports/antenna_eco.rpt $::reports/antenna_round_${::eco_round}_$label.rpt
  file copy -force $::reports/antenna_macro.rpt $::reports/antenna_macro_round_${::eco_round}_$label.rpt
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "eco: round %d, %s, setup %.3f ns (TNS %.3f ns), hold %.3f ns, %d antenna nets, %d macro inputs over %.0f, %d slew and %d capacitance pins, clock slew %.1f ps" \
    $::eco_round $when [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $::antenna_nets $::macro_antennas \
    $::eco_macro_antenna_limit $slews $caps [expr {[worst_clock_slew] * 1e12}]]
  return $antennas
}

# Name every net's connections, so that a net whose pins changed is found after repair
proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Name the signal nets of the router's violations, with every net of the cells within 2 um of them, since a
# violation there comes from pin access among neighbouring cells
proc violation_nets {report} {
  if {![file exists $report]} { return {} }
  set block [ord::get_db_block]
  set nets [dict create]
  set boxes {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach word [lrange $line 1 end] {
        if {[string match net:* $word]} { dict set nets [string range $word 4 end] 1 }
      }
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [dbu [expr {$x1 - 2}]] [dbu [expr {$y1 - 2}]] [dbu [expr {$x2 + 2}]] [dbu [expr {$y2 + 2}]]]
    }
  }
  close $handle
  if {[llength $boxes]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      foreach area $boxes {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] 1 }
        }
        break
      }
    }
  }
  set found {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend found $name }
  }
  return $found
}

# Stop the router after eight iterations, by which it had left 11 violations in run r07, and route those nets again
set route_iterations 8

# One round: take out the fill, let the given repairs add or resize cells with the routed cells held in place,
# then route again only the nets whose pins were added, removed, moved or resized. Every other wire is kept.
proc repair_round {label repairs} {
  set block [ord::get_db_block]
  remove_fillers
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set connections [net_connections]
  global_route -start_incremental
  uplevel #0 $repairs

  # Let the resized cells move too, since a wider cell held in place overlaps its neighbour
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement

  # Diodes for the macro pins that the repairs added or moved, once their cells are legal (macro_diodes.tcl)
  place_macro_diodes macro_diode_eco$::eco_round 1
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_macro_diodes "after $label"

  # Find the nets to route again
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  dict for {name pins} [net_connections] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} { dict set touched $name 1 }
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: $label: $changed cells added, moved or resized; [dict size $touched] nets touched, $rerouted routed wires removed"
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco_drc.rpt -droute_end_iter $::route_iterations -verbose 1

  # Route the nets of any violation that the router left again from their guides. Its later iterations on
  # such stubborn tiles took ten minutes each and removed none of the last 11 violations (run r07).
  for {set pass 1} {$pass <= 3} {incr pass} {
    set nets [violation_nets $::reports/eco_drc.rpt]
    if {![llength $nets]} break
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $label: [llength $nets] nets in router violations routed again, pass $pass"
    detailed_route -output_drc $::reports/eco_drc.rpt -droute_end_iter $::route_iterations -verbose 1
  }
  filler_placement $::fill_cells
  global_connect
  if {[catch {check_placement -verbose} message]} { flow_fail "illegal placement after $label: $message" }
  return [dict size $touched]
}

# Swap the hold repair's delay cells for the smallest buffer where they lengthen a path short of setup and hold no
# longer needs them. Hold repair before the tree's last changes left two delay cells (1.36 ns at the slow corner) on
# the worst setup path of run r09, whose hold slack at the fast corner was 0.66 ns with them. A cell is swapped only
# when the hold slack after it exceeds the delay cell's largest fast-corner delay plus the hold margin, and one at a
# time, so that each swap is timed before the next. A swap rather than a removal, because removing a buffer here
# stops the incremental global router (GRT-0703, in a trial on run r09's routed database).
proc shorten_idle_hold_cells {} {
  set block [ord::get_db_block]
  set limit [expr {$::hold_cell_fast_delay + $::eco_hold_margin}]
  set swapped 0
  foreach inst [get_cells -quiet hold*] {
    if {![string match sg13g2_dlygate* [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    set input [get_pins -quiet $name/A]
    set output [get_pins -quiet $name/X]
    if {$input eq "" || $output eq ""} continue
    if {[get_property $input slack_max] >= $::eco_setup_margin} continue
    if {[get_property $output slack_min] <= $limit} continue
    replace_cell $inst $::hold_swap_buffer
    incr swapped
  }
  puts "eco: round $::eco_round: $swapped hold delay cells on paths short of setup swapped for $::hold_swap_buffer"
}

set antennas [report_state "routed"]
set setup [worst_slack -max]
set hold [worst_slack -min]
set early_ports [llength [early_port_registers]]
puts "eco: round $eco_round: $early_ports $port_skew_clock port registers clocked over [expr {$port_skew_target * 1e9}] ns before the mean"
if {$setup >= 0 && $hold >= 0 && !$antennas && ![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count]
    && [worst_clock_slew] <= $clock_slew_target && !$early_ports} {
  puts "eco: round $eco_round: nothing to repair"
  close [open $build/$eco_out.clean w]
  exit 0
}
file delete $build/$eco_out.clean

# Run a repair with the antenna diodes taken off their nets, and put them back after it. Sign-off counts fanout
# without the diodes, while repair_design counts them: in run r12 it found 22 fanout violations on routed nets
# with diodes and split them with 41 buffers, among them the four sg13g2_buf_1 of the worst path after the
# round (setup -2.54 ns).
proc without_diodes {args} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::antenna_diode} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend held [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  uplevel #0 $args
  foreach entry $held {
    lassign $entry iterm name
    set net [$block findNet $name]
    if {$net eq "NULL"} { flow_fail "net $name of an antenna diode is gone after $args" }
    $iterm connect $net
  }
  puts "eco: round $::eco_round: [llength $held] antenna diodes held off their nets during $args"
}

# Give each macro input that still breaks an antenna rule a buffer of its own beside the macro, so that the pin's
# wire ends at the buffer's output diffusion. In run r09 DT0's B_DIN[0] kept 295 um of Metal2 between the pin and
# the first via up (ratio 298 against 200) through three passes of diodes: the pin-edge keep-out holds diodes
# 40 um off the pin, and the router joined them above Metal2.
proc buffer_macro_antennas {report} {
  set block [ord::get_db_block]
  set count 0
  set net ""
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
    if {![regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> owner pin_name]} continue
    set inst [$block findInst $owner]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "$owner/$pin_name"]
    if {$pin eq ""} { flow_fail "no timing pin for $owner/$pin_name" }
    set sta_net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
    if {[llength $driver] == 1 && [string match antenna_buffer_* [get_full_name [get_cells -of_objects $driver]]]} {
      puts "eco: round $::eco_round: $owner/$pin_name on $net has an antenna buffer already; left"
      continue
    }
    incr count
    incr ::antenna_buffers
    set buffer antenna_buffer_${::eco_round}_$::antenna_buffers
    lassign [$iterm getAvgXY] found x y
    lassign [outside_macros $x $y] x y
    insert_buffer -buffer_cell $::antenna_buffer -net [get_full_name $sta_net] -load_pins $pin \
      -location [list [microns $x] [microns $y]] -buffer_name $buffer
    puts "eco: round $::eco_round: $owner/$pin_name on $net gets $buffer"
  }
  close $handle
  return $count
}
set antenna_buffers 0

# Repair antennas, slew and capacitance, hold and setup together, in one routing pass. Electrical and setup
# repair may not use the weakest buffer here: in run r09 and in the rounds of run r11 it put sg13g2_buf_1 on
# routed nets of 150 to 345 fF on the worst paths (0.76 to 1.5 ns each), after timing their new wires short.
set eco_weak_buffers {sg13g2_buf_1}
# Pins that keep less than 5% of their slew or capacitance limit after repair_design get a stronger driver, or a
# buffer beside a driver with no stronger cell (eco_electrical.tcl). The margin covers the change that routing makes to a net: in
# a trial on run r13's final database it acted on 17 drivers, 11 of them on pins over their limit.
set eco_electrical_margin 0.05
set eco_electrical_buffer sg13g2_buf_4
set eco_electrical_count 200

# Split the clock nets whose register pins read over clock_slew_target in the extraction, as the global routing
# stage does on its estimates. In run r17 the two leaf nets of u_intake.u_parser.u_word2_gate, 810 um from sg13g2_buf_16
# at y = 1,147 um to four flip-flops each at y = 656 to 731 um, read 138.5 and 143.0 ps after detailed routing
# (the estimate had them under 130 ps), and the router's repair in round 2 added four Via4 cuts to one of them,
# untouched by the round, which took it to 147.7 ps at sign-off against the limit of 150 ps.
# Delay the port registers that the routed tree clocks early, since the port budgets count from the mean arrival.
# In run r31 the gated fab_clk branch of u_steering read 0.454 ns before the core_clk mean after routing, where the
# clock tree stage's estimate had every port register within 0.34 ns. Timing repair in the same pass allows for
# the later clock.
repair_round "round $eco_round, timing and antennas" {
  shorten_idle_hold_cells
  delay_early_port_registers
  split_clock_nets eco_split_$::eco_round $::clock_slew_target $::clock_split_buffer $::clock_split_radius
  buffer_macro_antennas $::reports/antenna_macro.rpt
  repair_antennas $::antenna_diode -iterations 1 -ratio_margin 10
  set_dont_use $::eco_weak_buffers
  without_diodes repair_design
  unset_dont_use $::eco_weak_buffers
  strengthen_drivers "round $::eco_round"
  hold_clock_nets 1
  repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent 2 -verbose
  set_dont_use $::eco_weak_buffers
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -verbose
  unset_dont_use $::eco_weak_buffers
  hold_clock_nets 0
}
set antennas [report_state "after repair, changed nets estimated"]

# Repair the antennas that the new wires break, up to three times more, until a pass raises their number. Each
# pass costs a routing pass of about five minutes. In a trial of this flow on run r17's stages, round 3's hold
# repair rerouted a scan enable net on Metal4 (ratio 241.9), and the one diode of the next pass left it over 200.
for {set pass 2} {$antennas && $pass <= 4} {incr pass} {
  file copy -force $reports/antenna_eco.rpt $reports/antenna_eco_before_pass_$pass.rpt
  file copy -force $reports/antenna_macro.rpt $reports/antenna_macro_before_pass_$pass.rpt
  repair_round "round $eco_round, antennas, pass $pass" {
    buffer_macro_antennas $::reports/antenna_eco_before_pass_$::pass.rpt
    buffer_macro_antennas $::reports/antenna_macro_before_pass_$::pass.rpt
    repair_antennas $::antenna_diode -iterations 1 -ratio_margin 10
  }
  set before $antennas
  set antennas [count_antennas]
  puts "eco: round $eco_round, antennas, pass $pass: $antenna_nets antenna nets, $macro_antennas macro inputs over $eco_macro_antenna_limit"
  if {$antennas > $before} break
}

# Count what the router left
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  set markers [llength [lsearch -all [split [read $handle] "\n"] "violation type:*"]]
  close $handle
}
puts "eco: round $eco_round: $markers router violations, $antenna_nets antenna nets, $macro_antennas macro inputs over $eco_macro_antenna_limit"
save_stage $eco_out
