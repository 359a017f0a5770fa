# Shared setup for the OpenROAD stages

set block_name $::env(DESIGN_NAME)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
source $::env(SETTINGS)

# Stop the stage with a message that names the cause
proc flow_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the technology, cells and macros
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  read_timing_views
}

proc read_timing_views {} {
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty $lib }
}

# Read the slow and fast views as two corners, for the stages from the clock tree on
proc read_corner_views {} {
  define_corners slow fast
  read_liberty -corner slow $::env(SLOW_LIB)
  foreach lib $::env(MACRO_SLOW_LIBS) { read_liberty -corner slow $lib }
  read_liberty -corner fast $::env(FAST_LIB)
  foreach lib $::env(MACRO_FAST_LIBS) { read_liberty -corner fast $lib }
}

# Set the platform's wire parasitics for estimates, with the capacitance of each corner scaled as the sign-off
# corners scale the extracted capacitance (corner_cap_scale; see extract.tcl). With no corner names given, the
# slow corner's scale applies to the one corner of the stages before the clock tree.
proc set_wire_parasitics {corners} {
  source $::env(LAYER_RC)
  set handle [open $::env(LAYER_RC)]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach {corner scale} $corners {
    set count 0
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
      set words [regexp -all -inline {\S+} $line]
      if {[lsearch -exact $words -capacitance] < 0} continue
      set arguments {}
      for {set index 1} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        lappend arguments $word
        if {$word eq "-capacitance"} {
          incr index
          lappend arguments [expr {[lindex $words $index] * $scale}]
        }
      }
      if {$corner ne ""} { lappend arguments -corner $corner }
      [lindex $words 0] {*}$arguments
      incr count
    }
    if {!$count} { flow_fail "no wire capacitance in $::env(LAYER_RC)" }
  }
}

proc load_stage_corners {name} {
  read_db $::build/$name.odb
  read_corner_views
  set_wire_parasitics $::corner_cap_scale
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Open the database of an earlier stage
proc load_stage {name} {
  read_db $::build/$name.odb
  read_timing_views
  set_wire_parasitics [list "" [dict get $::corner_cap_scale slow]]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Hold or free every clock net for timing repair
# repair_timing rebuffers clock nets that lead to macro clock pins, with buffers down to sg13g2_buf_1, and in run
# r27 such a chain made a port register 0.59 ns late against the mean arrival.
proc hold_clock_nets {hold} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch $hold }
  }
}

# Write the stage's database under a temporary name first, so that a failed stage leaves none
proc save_stage {name} {
  write_db $::build/$name.odb.tmp
  file rename -force $::build/$name.odb.tmp $::build/$name.odb
  puts "flow: wrote $::build/$name.odb"
}

# Convert between micrometres and database units
proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {units} {
  expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Find the one SRAM macro inside a wrapper instance
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "expected one macro inside $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc all_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# Read the flow's constraints and estimate wires from the placement
proc read_flow_constraints {} {
  read_sdc $::env(FLOW_SDC)
}

# Read them with the constraints for what scan stitching adds, from the scan stage on
proc read_scan_constraints {} {
  read_sdc $::env(FLOW_SDC)
  read_sdc $::env(SCAN_SDC)
}

# Find the registers that capture a macro's read data at its pins
# The search goes through two levels of logic, since a single-port macro's read data passes the test-mode fold's
# multiplexer.
proc capture_registers {macro} {
  set registers {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$load getMTerm] getName] eq "D" && [lsearch -exact $registers $inst] < 0} { lappend registers $inst }
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Clock arrival at a pin at the slow corner, in seconds, midway between early and late
proc slow_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict get [lindex [dict values $found] 0] slow
}

# Move a point out of any macro and its halo, to the nearer of the macro's lower and upper edges
proc outside_macros {x y} {
  set halo [dbu [expr {$::macro_halo + 2.0}]]
  foreach macro [all_macros] {
    set box [$macro getBBox]
    if {$x < [$box xMin] - $halo || $x > [$box xMax] + $halo || $y < [$box yMin] - $halo || $y > [$box yMax] + $halo} continue
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $halo}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
  }
  list $x $y
}

# Split the clock nets whose sinks see more than the given slew: each group of sinks within the radius gets a buffer
# of its own at its centre, driven from the net. Timing repair follows, so the added stage is allowed for there.
proc split_clock_nets {prefix limit buffer radius} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[[lindex [$pin vertices] 0] slew rise max] > $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  set added 0
  foreach net [dict values $nets] {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]] }
    }
    set groups {}
    foreach load [lsort -integer -index 1 $loads] {
      lassign $load iterm x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] first fx fy
        if {abs($x - $fx) <= [dbu $radius] && abs($y - $fy) <= [dbu $radius]} {
          lset groups $index end+1 $load
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $load] }
    }
    foreach group $groups {
      set sx 0
      set sy 0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      incr added
      set split [odb::dbInst_create $block $master ${prefix}_$added]
      set split_net [odb::dbNet_create $block ${prefix}_net_$added]
      $split_net setSigType CLOCK
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $split_net
      }
      [$split findITerm A] connect $net
      [$split findITerm X] connect $split_net
      $split setLocation {*}[outside_macros [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      $split setPlacementStatus PLACED
    }
  }
  puts "clock: [dict size $nets] clock nets over [expr {$limit * 1e12}] ps split by $added buffers"
}
