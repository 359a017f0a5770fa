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

proc load_stage_corners {name} {
  read_db $::build/$name.odb
  read_corner_views
  source $::env(LAYER_RC)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Open the database of an earlier stage
proc load_stage {name} {
  read_db $::build/$name.odb
  read_timing_views
  source $::env(LAYER_RC)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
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
proc capture_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} { lappend registers [$load getInst] }
    }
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
