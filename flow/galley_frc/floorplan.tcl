# GALLEY-FRC floorplan

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Size the die from the core width, with the core on the site grid
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set sites [expr {int(floor($core_width / $site_width))}]
set die_width [expr {$sites * $site_width + 2 * $margin_x}]
set die_height [expr {round($die_width / $die_aspect / 0.005) * 0.005}]
set row_count [expr {int(floor(($die_height - 2 * $margin_y) / $row_height))}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $sites * $site_width}] [expr {$margin_y + $row_count * $row_height}]]

# Make tracks on the cells' grid for Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Take the core as the rows cover it
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set spine_west [expr {$core_left + [dbu $spine_width]}]
set spine_east [expr {$core_right - [dbu $spine_width]}]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]

proc snap_to_site {x} {
  expr {$::core_left + (($x - $::core_left) / $::site_dbu) * $::site_dbu}
}

proc snap_to_row {y} {
  expr {$::core_bottom + (($y - $::core_bottom) / $::row_dbu) * $::row_dbu}
}

# Find each row's macros and their widths
set tallest 0
set column_gap {}
foreach {row orient edge members} $macro_rows {
  set width 0
  set count 0
  foreach member $members {
    if {$member eq "gap"} continue
    set inst [find_macro $member]
    dict set macro_of $member $inst
    set master [$inst getMaster]
    incr width [$master getWidth]
    incr count
    set tallest [expr {max($tallest, [$master getHeight])}]
  }
  if {"gap" ni $members && $count > 1} {
    set gap [expr {($spine_east - $spine_west - $width) / ($count - 1)}]
    set column_gap [expr {$column_gap eq "" ? $gap : min($column_gap, $gap)}]
  }
}
if {$column_gap eq "" || $column_gap < 0} {
  flow_fail "the macro rows do not fit between the spines; widen the core"
}
set column_gap [expr {($column_gap / $site_dbu) * $site_dbu}]
puts "floorplan: macro gap [microns $column_gap] um, spines [microns [expr {$spine_west - $core_left}]] um"

# Share the height left between the rows out to the north and south channels
set free [expr {$core_top - $core_bottom - 4 * $tallest - [dbu $centre_row_gap]}]
if {$free <= 0} { flow_fail "the four macro rows do not fit in the core height" }
set north_channel [expr {round($free * $north_channel_share)}]
set centre_upper_bottom [snap_to_row [expr {$core_top - 2 * $tallest - $north_channel}]]
set centre_lower_top [expr {$centre_upper_bottom - [dbu $centre_row_gap]}]

# Place one macro with its back or pin edge on the given line
proc place_one {inst orient x edge} {
  set height [[$inst getMaster] getHeight]
  switch $edge {
    top { set y [expr {$::core_top - $height}] }
    bottom { set y $::core_bottom }
    centre_upper { set y $::centre_upper_bottom }
    centre_lower { set y [expr {$::centre_lower_top - $height}] }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-16s %-3s at (%.3f, %.3f)" [$inst getName] $orient [microns $x] [microns $y]]
}

# Line up the rows without a gap in columns, each as wide as its widest macro, so that the channels between the
# columns run straight through both centre rows. With staggered channels the two centre rows overlapped by 13 um
# only, and global routing took nets of a few hundred micrometres round the whole row.
set column_widths {}
foreach {row orient edge members} $macro_rows {
  if {"gap" in $members} continue
  set index 0
  foreach member $members {
    set width [[[dict get $macro_of $member] getMaster] getWidth]
    if {$index < [llength $column_widths]} {
      lset column_widths $index [expr {max([lindex $column_widths $index], $width)}]
    } else {
      lappend column_widths $width
    }
    incr index
  }
}
set spare [expr {$spine_east - $spine_west - [tcl::mathop::+ {*}$column_widths]}]
set channel [expr {[llength $column_widths] > 1 ? $spare / ([llength $column_widths] - 1) : 0}]
set column_x {}
set x $spine_west
foreach width $column_widths {
  lappend column_x $x
  set x [expr {$x + $width + $channel}]
}
puts "floorplan: [llength $column_widths] macro columns, channels [microns $channel] um wide"

# Place the rows: in the columns, or packed against the spines on either side of a gap
foreach {row orient edge members} $macro_rows {
  if {$edge eq "centre"} { set edge $row }
  set split [lsearch -exact $members gap]
  if {$split < 0} {
    set index 0
    foreach member $members {
      set inst [dict get $macro_of $member]
      set x [lindex $column_x $index]
      if {$index == [llength $column_widths] - 1} { set x [expr {$spine_east - [[$inst getMaster] getWidth]}] }
      place_one $inst $orient [snap_to_site $x] $edge
      incr index
    }
    continue
  } else {
    set west_group [lrange $members 0 [expr {$split - 1}]]
    set east_group [lrange $members [expr {$split + 1}] end]
    set gap $column_gap
  }
  set x $spine_west
  foreach member $west_group {
    set inst [dict get $macro_of $member]
    place_one $inst $orient [snap_to_site $x] $edge
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
  }
  set x $spine_east
  foreach member [lreverse $east_group] {
    set inst [dict get $macro_of $member]
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    place_one $inst $orient [snap_to_site $x] $edge
    set x [expr {$x - $gap}]
  }
}

# Remove rows under and around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep cells off the pin edges, so that the router can reach the macro pins
set halo [dbu $macro_halo]
set keepout [dbu $pin_edge_keepout]
foreach inst [all_macros] {
  set box [$inst getBBox]
  set left [expr {max($core_left, [$box xMin] - $halo)}]
  set right [expr {min($core_right, [$box xMax] + $halo)}]
  if {[$inst getOrient] eq "R0"} {
    odb::dbBlockage_create $block $left [expr {max($core_bottom, [$box yMin] - $keepout)}] $right [$box yMin]
  } else {
    odb::dbBlockage_create $block $left [$box yMax] $right [expr {min($core_top, [$box yMax] + $keepout)}]
  }
}

# Block gaps between neighbouring macros that are too narrow to be channels
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [all_macros]]
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    set bottom [expr {max([$a yMin], [$b yMin])}]
    set top [expr {min([$a yMax], [$b yMax])}]
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$top <= $bottom || $gap <= 0 || $gap >= [dbu $minimum_channel]} continue
    odb::dbBlockage_create $block [$a xMax] $bottom [$b xMin] $top
    puts [format "floorplan: blocked the %.2f um gap between %s and %s" [microns $gap] [$first getName] [$second getName]]
  }
}
