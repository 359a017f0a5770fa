# Placed design with one spare cluster taken out

# Remove every cell of the cluster nearest the core's centre, so that the floorplan check must miss it in the
# count and find logic cells out of reach
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
set best_distance ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_sdff$} [$inst getName] -> cluster]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $cluster
    set best_distance $distance
  }
}
if {$best eq ""} {
  puts "case: the design holds no spare cluster"
  exit 2
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match ${best}_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ${best}_* [$net getName]]} { $net setDoNotTouch 0 }
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[string match ${best}_* [$net getName]]} { $net setDoNotTouch 0; odb::dbNet_destroy $net }
}
write_db $::env(CASE_DB)
puts "case: removed spare cluster $best, $removed cells"
