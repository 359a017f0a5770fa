# Antenna and timing repair on the routed database

source [file join [file dirname [info script]] setup.tcl]
load_stage_corners 6_route
set ::clock_tree_built 1
read_scan_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires from extracted parasitics
# A second extract_parasitics in one session left the timer on the first one's parasitics, so every extraction is
# written out and read back for both corners.
define_process_corner -ext_model_index 0 X
proc extract_and_report {when} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::build/6_eco.spef
  read_spef -corner slow $::build/6_eco.spef
  read_spef -corner fast $::build/6_eco.spef
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "eco: %s, setup %.3f ns (TNS %.3f ns), hold %.3f ns" $when $setup [total_negative_slack -max] $hold]
  return [list $setup $hold]
}

# One round: take out the fill, let the given repairs add or resize cells with the routed cells held in place,
# then route every net again from its guides. Routing only the changed nets again stopped the router: it cannot
# read back some of its own pin connections (DRT-1010, non-orthogonal wire) on about 70 untouched nets.
proc repair_round {label repairs} {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  uplevel #0 $repairs
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr routed
    }
  }
  puts "eco: $label: $changed cells added, moved or resized on [dict size $touched] nets; $routed nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::fill_cells
  global_connect
  if {[catch {check_placement -verbose} message]} { flow_fail "illegal placement after $label: $message" }
  set antennas [check_antennas -report_file $::reports/antenna_eco.rpt]
  puts "eco: $label: $antennas antenna violations"
  return $antennas
}

# Repair hold, setup and the antennas that routing left together, in one round of routing
lassign [extract_and_report "routed"] setup hold
set antennas [check_antennas -report_file $reports/antenna_routed.rpt]
puts "eco: routed, $antennas antenna violations"
if {$setup < 0 || $hold < 0 || $antennas} {
  set antennas [repair_round "timing and antennas" {
    repair_antennas $::antenna_diode -iterations 1 -ratio_margin 10
    repair_timing -hold -hold_margin $::eco_hold_margin -max_buffer_percent 2 -verbose
    repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -verbose
  }]
}

# Repair the antennas that the new wires break, once more
if {$antennas} {
  set antennas [repair_round "antennas" { repair_antennas $::antenna_diode -iterations 1 -ratio_margin 10 }]
}

# Save before the last extraction, which drops the router's patches from the database
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  set markers [llength [lsearch -all [split [read $handle] "\n"] "violation type:*"]]
  close $handle
}
puts "eco: $markers router violations, $antennas antenna violations"
save_stage 6_eco
extract_and_report "saved"
