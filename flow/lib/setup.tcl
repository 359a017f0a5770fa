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
