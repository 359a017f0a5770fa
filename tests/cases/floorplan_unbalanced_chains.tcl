# Placed design with sixteen scan chains of unequal length, stitched west to east

# Stitch the scan flip-flops in order of x, 20% more of them on chain 0 than on the others, so that the
# floorplan check must report the chain lengths and the scan wire per flip-flop
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match *gcp* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {[llength $flops] < 64} {
  puts "case: the design holds [llength $flops] scan flip-flops, too few to stitch sixteen chains"
  exit 2
}
set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
set share [expr {[llength $flops] / 16.2}]
set first 0
for {set chain 0} {$chain < 16} {incr chain} {
  set count [expr {$chain == 0 ? round(1.2 * $share) : ($chain == 15 ? [llength $flops] - $first : round($share))}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lrange $flops $first [expr {$first + $count - 1}]] {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "case_[$flop getName]"]
      [$flop findITerm Q] connect $net
    }
  }
  incr first $count
  set output [$block findBTerm "scan_out\[$chain\]"]
  $output disconnect
  $output connect $net
}
write_db $::env(CASE_DB)
puts "case: stitched [llength $flops] scan flip-flops into 16 unequal chains"
