# Spare cell list for metal-only ECOs

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Read each flip-flop's chain and position from the chain report
set chain_of [dict create]
set handle [open $::env(VIEW_CHAINS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line chain index domain name
  if {[string is integer -strict $index]} { dict set chain_of [string map {\\ ""} $name] [list $chain $index] }
}
close $handle

# List every spare cell and tie cell by cluster, with its place and, for a flip-flop, its chain
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} continue
  lappend rows [list $cluster [$inst getName] $inst]
}
if {![llength $rows]} {
  puts "FAIL: $::env(VIEW_DB) holds no spare cell"
  exit 1
}
set out [open $::env(VIEW_OUT).tmp w]
puts $out "# Spare cells of galley_frc, written by scripts/views/spare_list.tcl from the final database"
puts $out "# Place: lower-left corner of the cell in um; chain and position count from the scan input, 0 first"
puts $out [format "%-22s %-18s %10s %10s %-6s %-10s %5s %8s" instance cell x y orient cluster chain position]
set flops 0
set unchained 0
foreach row [lsort -index 1 $rows] {
  lassign $row cluster name inst
  lassign [$inst getLocation] x y
  set chain -
  set position -
  if {[$inst findITerm CLK] ne "NULL"} {
    incr flops
    if {[dict exists $chain_of $name]} {
      lassign [dict get $chain_of $name] chain position
    } else {
      incr unchained
      puts "FAIL: spare flip-flop $name is not in $::env(VIEW_CHAINS)"
    }
  }
  puts $out [format "%-22s %-18s %10.3f %10.3f %-6s %-10s %5s %8s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] $cluster $chain $position]
}
close $out
if {$unchained} { exit 1 }
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
puts "views: [llength $rows] spare and tie cells listed, $flops flip-flops with their chains, in $::env(VIEW_OUT)"
