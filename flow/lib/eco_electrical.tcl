# Electrical repair on the routed database: a stronger driver, or a buffer beside a macro output
#
# repair_design on the routed database finds slew and capacitance violations on nets with extracted wires and
# leaves them: in the last round of run r13 it reported 1 slew and 9 capacitance violations, resized no cell and
# inserted no buffer, and sign-off then counted 5 slew pins on one net (a sg13g2_nand2_1 driving 269 fF) and 8
# capacitance pins (sg13g2_sdfrbpq_1 flip-flops and buffers driving 300 to 330 fF across the macro rows, and SRAM
# data outputs over their 64 fF). The procedures here act on what the extraction shows instead: each pin within
# a margin of its limit has its driver replaced by the next stronger cell of the same function (the kit doubles
# max_capacitance from drive 1 to drive 2). A driver with no stronger cell (an SRAM output, sg13g2_o21ai_1, the
# hold delay cells) gets a buffer beside its pin instead, so that the long wire hangs on the buffer.
#
# Settings, read from the caller's globals:
#   eco_electrical_margin  fraction of a limit that a pin must keep (0.05: slack below 5% of the limit acts)
#   eco_electrical_buffer  buffer put beside a driver that has no stronger cell
#   eco_electrical_count   pins read per check and corner; more pins within the margin stop the stage

# Read the pins within the margin of their max_slew or max_capacitance limit, as {kind pin limit slack}, from the
# checks of every corner loaded. A line that cannot be read stops the stage.
proc electrical_pins {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count $::eco_electrical_count -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set found [dict create]
  set kind ""
  set counts [dict create slew 0 capacitance 0]
  set last [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)\s*$} $line -> kind]} continue
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [regexp {^(Pin|-+)$} [lindex $words 0]]} continue
    if {$kind eq "" || [llength $words] < 4 || ![regexp {^\((MET|VIOLATED)\)$} [lindex $words end]]} {
      flow_fail "unread line in the electrical check: $line"
    }
    set pin [lindex $words 0]
    set limit [lindex $words 1]
    set slack [lindex $words end-1]
    if {![string is double -strict $limit] || ![string is double -strict $slack]} {
      flow_fail "unread figures in the electrical check: $line"
    }
    dict incr counts $kind
    dict set last $kind [expr {$slack < $margin * $limit}]
    if {$slack < $margin * $limit && ![dict exists $found $kind,$pin]} {
      dict set found $kind,$pin [list $kind $pin $limit $slack]
    }
  }
  dict for {kind count} $counts {
    if {$count >= $::eco_electrical_count && [dict get $last $kind]} {
      flow_fail "more than $::eco_electrical_count $kind pins within [expr {$margin * 100}]% of their limit"
    }
  }
  return [dict values $found]
}

# The next stronger cell of the same function (name ending _N), not barred from use, or "" if there is none
proc stronger_master {master_name} {
  if {![regexp {^(.*_)(\d+)$} $master_name -> stem size]} { return "" }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> other]} continue
      if {$other <= $size || ($best ne "" && $other >= $best_size)} continue
      if {[lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} continue
      if {[get_lib_cells -quiet */$name] eq ""} continue
      set best $name
      set best_size $other
    }
  }
  return $best
}

# Put a buffer beside a driver pin and move every load of its net onto the buffer, the antenna diodes too: a
# diode left on the driver's side keeps the long wire there (in run r15's first round, PT0's A_DOUT[13] kept a
# diode 317 um away and 65 fF of wire after its buffer went in 45 um from the pin)
proc buffer_driver {driver_pin sta_net buffer} {
  set loads [get_pins -quiet -of_objects $sta_net -filter "direction==input"]
  if {![llength $loads]} { flow_fail "[get_full_name $driver_pin] drives no cell" }
  lassign [[sta::sta_to_db_pin $driver_pin] getAvgXY] found x y
  lassign [outside_macros $x $y] x y
  insert_buffer -buffer_cell $::eco_electrical_buffer -net [get_full_name $sta_net] -load_pins $loads \
    -location [list [microns $x] [microns $y]] -buffer_name $buffer
}

# Act on every pin within the margin: the driver of its net gets the next stronger cell, or, where there is none,
# a buffer beside the driver takes over all its loads. Returns the number of cells changed or added.
proc strengthen_drivers {label} {
  set acted [dict create]
  set resized 0
  set buffered 0
  set left 0
  # A stronger cell loads its own input net more, which can take that net's driver over its limit in turn, so
  # the pins are read again after each pass, up to three passes. A driver is acted on once: the net of a
  # buffered driver keeps its extracted wire until the next round's extraction.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set acted_before [dict size $acted]
    foreach entry [electrical_pins $::eco_electrical_margin] {
      lassign $entry kind name limit slack
      if {[dict exists $acted pin:$name]} continue
      set slash [string last / $name]
      if {$slash < 0} {
        puts "eco: $label: port $name is within the margin of its $kind limit; left to the constraints"
        incr left
        dict set acted pin:$name 1
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} { flow_fail "no single pin named $name" }
      set sta_net [get_nets -quiet -of_objects $pin]
      if {$sta_net eq ""} { flow_fail "pin $name is on no net" }
      set net [sta::sta_to_db_net $sta_net]
      set driver_pin [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
      if {[llength $driver_pin] != 1} {
        puts "eco: $label: net [get_full_name $sta_net] of $name has no single cell driver; left"
        incr left
        dict set acted pin:$name 1
        continue
      }
      set driver_cell [get_cells -of_objects $driver_pin]
      set driver_name [get_full_name $driver_cell]
      # One action for each driver pin (an SRAM has many output pins)
      set driver_key [get_full_name $driver_pin]
      if {[dict exists $acted $driver_key]} continue
      dict set acted $driver_key 1
      set master [[sta::sta_to_db_inst $driver_cell] getMaster]
      if {[$net getSigType] eq "CLOCK"} {
        puts "eco: $label: $name ($kind, slack $slack of $limit) is on clock net [$net getName]; left to the clock tree"
        incr left
        dict set acted pin:$name 1
        continue
      }
      set stronger ""
      if {![$master isBlock]} { set stronger [stronger_master [$master getName]] }
      if {$stronger eq ""} {
        incr buffered
        set buffer electrical_buffer_${::eco_round}_$buffered
        buffer_driver $driver_pin $sta_net $buffer
        puts "eco: $label: $name ($kind, slack $slack of $limit): $buffer beside driver $driver_name ([$master getName])"
        continue
      }
      replace_cell $driver_cell $stronger
      incr resized
      puts "eco: $label: $name ($kind, slack $slack of $limit): driver $driver_name [$master getName] -> $stronger"
    }
    if {[dict size $acted] == $acted_before} break
  }
  puts "eco: $label: $resized drivers strengthened, $buffered drivers buffered, $left pins left"
  return [expr {$resized + $buffered}]
}
