# Observation taps behind the macro pins' buffers

# The wrappers fold each macro's input pins onto scan cells, but the synthesized taps read the nets ahead of the
# buffers and delay cells that repair puts in front of the pins, so those cells stay unobserved. Each tap moves
# to the pin's own net, which only adds buffers to the tap's path.
set block [ord::get_db_block]

# Find the cells that only feed the observation registers
set sinks {}
foreach inst [$block getInsts] {
  if {[$inst findITerm D] eq "NULL"} continue
  foreach pattern $observe_sinks {
    if {[string match $pattern [$inst getName]]} { lappend sinks $inst; break }
  }
}
if {![llength $sinks]} { flow_fail "no observation register matches $observe_sinks" }

proc observe_prefix {name} {
  return [lindex [split $name .] 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# Walk back from the registers' data pins through cells whose every load is already in the tree
array set tree {}
array set owner {}
set frontier {}
foreach sink $sinks {
  set tree([$sink getName]) 1
  set owner([$sink getName]) [observe_prefix [$sink getName]]
  set iterm [$sink findITerm D]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend frontier [list $iterm [observe_prefix [$sink getName]]] }
}
set leaves {}
while {[llength $frontier]} {
  lassign [lindex $frontier 0] iterm prefix
  set frontier [lrange $frontier 1 end]
  set net [$iterm getNet]
  set driver [net_driver $net]
  set inside [expr {$driver ne ""}]
  if {$inside} {
    set master [$driver getMaster]
    set inside [expr {[$master isCore] && ![regexp {^sg13g2_(s?df|dl[lh]|s?lgcp|tie)} [$master getName]]}]
  }
  if {$inside} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![info exists tree([[$load getInst] getName])]} { set inside 0; break }
    }
    if {[llength [$net getBTerms]]} { set inside 0 }
  }
  if {!$inside} {
    lappend leaves [list $iterm $prefix]
    continue
  }
  if {[info exists tree([$driver getName])]} continue
  set tree([$driver getName]) 1
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend frontier [list $input $prefix] }
  }
}

# Move each leaf tap to the deepest buffered pin net of its own macro that no other tap has taken
array set taken {}
set moved 0
set buffers 0
foreach leaf $leaves {
  lassign $leaf iterm prefix
  set start [$iterm getNet]
  set best ""
  set best_depth 0
  set paths [list [list $start 0]]
  while {[llength $paths]} {
    lassign [lindex $paths 0] net depth
    set paths [lrange $paths 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock] && [observe_prefix [$inst getName]] eq $prefix} {
        if {$depth > $best_depth && ![info exists taken([$net getName])]} {
          set best $net
          set best_depth $depth
        }
        continue
      }
      if {$depth > 31 || [info exists tree([$inst getName])] || ![is_buffer $inst]} continue
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      set pure 1
      foreach other [$next getITerms] {
        if {![$other isInputSignal]} continue
        set sink [$other getInst]
        if {!([[$sink getMaster] isBlock] || [is_buffer $sink])} { set pure 0; break }
      }
      if {$pure} { lappend paths [list $next [expr {$depth + 1}]] }
    }
  }
  if {$best eq ""} continue
  set taken([$best getName]) 1
  $iterm disconnect
  $iterm connect $best
  incr moved
  incr buffers $best_depth
}
puts "route: [llength $sinks] observation registers, [llength $leaves] taps, $moved moved behind $buffers buffers"
