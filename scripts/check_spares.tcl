# Spare cell check, part of the floorplan check

# Read the clusters that the spare stage planned
set plan_file [file join [file dirname $::env(CHECK_DB)] reports spares.txt]
if {![file exists $plan_file]} {
  complain "no spare plan $plan_file"
  set planned {}
} else {
  set handle [open $plan_file]
  set planned [lmap line [lrange [split [string trim [read $handle]] "\n"] 1 end] { lindex $line 0 }]
  close $handle
}
set kinds [dict create]
foreach {cell kind} $spare_cells { dict set kinds $kind $cell }

# Sort the spare cells into their clusters by name
set clusters [dict create]
set spare_count 0
set tie_count 0
set spare_area 0.0
set ties [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)(_[0-9]+)?$} [$inst getName] -> cluster kind]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {$kind in {tielo tiehi}} {
    incr tie_count
    dict lappend ties $cluster $inst
    continue
  }
  if {![dict exists $kinds $kind]} {
    complain "spare [$inst getName] is of no planned kind"
    continue
  }
  if {[regsub {_[0-9]+$} [$master getName] ""] ne [regsub {_[0-9]+$} [dict get $kinds $kind] ""]} {
    complain "spare [$inst getName] is a [$master getName], not a [dict get $kinds $kind]"
  }
  if {[dict exists $clusters $cluster $kind]} { complain "cluster $cluster holds two spares of kind $kind" }
  dict set clusters $cluster $kind $inst
  incr spare_count
}

# Count the clusters and kinds against the plan
foreach cluster $planned {
  if {![dict exists $clusters $cluster]} {
    complain "planned spare cluster $cluster is missing"
    continue
  }
  foreach kind [dict keys $kinds] {
    if {![dict exists $clusters $cluster $kind]} { complain "spare cluster $cluster has no $kind" }
  }
}
foreach cluster [dict keys $clusters] {
  if {$cluster ni $planned} { complain "spare cluster $cluster is not in the plan $plan_file" }
}
set by_kind {}
foreach kind [dict keys $kinds] {
  set count 0
  dict for {cluster members} $clusters { if {[dict exists $members $kind]} { incr count } }
  lappend by_kind "$count $kind"
}
puts [format "floorplan: spares: %d clusters planned, %d found, %d spare cells (%s), %d tie cells, %.1f um2" \
  [llength $planned] [dict size $clusters] $spare_count [join $by_kind ", "] $tie_count $spare_area]

# Follow a net back through buffers and inverters to its port; a clock gate or other driver ends it
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Name the driver of a net, or nothing
proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] } }
  return ""
}

# Tie nets: driven by a tie cell of the cluster and read by the cluster's spares only
proc tied_in_cluster {iterm cluster level} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {![string match ${cluster}_tie[expr {$level ? "hi" : "lo"}]_* $driver]} {
    complain "spare input $where is not on a tie-[expr {$level ? "high" : "low"}] cell of $cluster"
    return
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![string match ${cluster}_* [[$load getInst] getName]] && \
        ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
      complain "tie net [$net getName] of $cluster also feeds [[$load getInst] getName]"
    }
  }
  if {[llength [$net getBTerms]]} { complain "tie net [$net getName] of $cluster reaches a port" }
}

# Each spare unused: gates with every input tied and no load, flip-flops tied and on a chain
set unused 0
dict for {cluster members} $clusters {
  dict for {kind inst} $members {
    set name [$inst getName]
    set errors $failures
    if {[$inst findITerm CLK] ne "NULL"} {
      tied_in_cluster [$inst findITerm D] $cluster 0
      tied_in_cluster [$inst findITerm RESET_B] $cluster 1
      set clock [driving_port [[$inst findITerm CLK] getNet]]
      if {$clock ne $spare_clock} { complain "spare flip-flop $name is not on an ungated $spare_clock leaf" }
      if {[driving_port [[$inst findITerm SCE] getNet]] ne "scan_en"} { complain "spare flip-flop $name has its scan enable off scan_en" }
      set output [[$inst findITerm Q] getNet]
      if {$stitched} {
        if {![dict exists $chained $name]} { complain "spare flip-flop $name is on no scan chain" }
        if {$output ne "NULL"} {
          # Skip the antenna diodes that routing repair puts on the chain
          foreach load [$output getITerms] {
            set master [[[$load getInst] getMaster] getName]
            if {![$load isInputSignal] || [string match sg13g2_antenna* $master]} continue
            set pin [[$load getMTerm] getName]
            if {$pin ne "SCD" && !($pin eq "D" && [string match sg13g2_dllrq* $master]) && ![regexp {^sg13g2_(buf|dlygate)} $master]} {
              complain "spare flip-flop $name drives [[$load getInst] getName]/$pin, which is no scan input"
            }
          }
        }
      } elseif {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        complain "spare flip-flop $name drives a load before the chains are stitched"
      }
    } else {
      if {![$inst isDoNotTouch]} { complain "spare $name is not dont_touch" }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
          tied_in_cluster $iterm $cluster 0
        } elseif {[$iterm getNet] ne "NULL" && ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]])} {
          complain "spare $name drives a load on net [[$iterm getNet] getName]"
        }
      }
    }
    if {$failures == $errors} { incr unused }
  }
}
foreach cluster [dict keys $ties] {
  foreach inst [dict get $ties $cluster] {
    if {![$inst isDoNotTouch]} { complain "spare tie cell [$inst getName] is not dont_touch" }
  }
}
puts "floorplan: spares: $unused of $spare_count unused, every input on a tie cell of its cluster[expr {$stitched ? ", flip-flops on the chains" : ""}]"

# Centre of each whole cluster, the mean of its spares' centres, and how far its spares lie from it
set centres {}
set spread 0.0
set spread_cluster ""
dict for {cluster members} $clusters {
  if {[dict size $members] != [dict size $kinds]} continue
  set points {}
  foreach inst [dict values $members] {
    set box [$inst getBBox]
    lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
    if {$distance > $spread} {
      set spread $distance
      set spread_cluster $cluster
    }
  }
  lappend centres [list $cluster $centre_x $centre_y]
}
puts [format "floorplan: spares: every spare within %.1f um of its cluster centre (%s), limit %.0f um" $spread $spread_cluster $spare_spread]
if {$spread > $spare_spread} { complain [format "spare cluster %s spreads %.1f um from its centre, over %.0f um" $spread_cluster $spread $spare_spread] }

# Distance rule: every logic cell within spare_distance of the centre of a whole cluster
set logic 0
set far 0
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(tie|fill|decap|antenna)} [$master getName]] || [string match spare_c* [$inst getName]]} continue
  incr logic
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 1e9
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
    if {$distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $spare_distance && [incr far] <= 5} {
    puts [format "floorplan: spares: %s at (%.1f, %.1f) is %.1f um from the centre of a whole cluster" [$inst getName] $x $y $nearest]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
puts [format "floorplan: spares: %d logic cells, the farthest %.1f um from the centre of a whole cluster (%s), limit %.0f um" \
  $logic $worst $worst_cell $spare_distance]
if {$far} { complain [format "%d logic cells lie over %.0f um from the centre of a whole spare cluster, %s at %.1f um" $far $spare_distance $worst_cell $worst] }
