# ==============================================================================
# eco_repeat.tcl
# Repeaters on nets left over the slew limit
# ==============================================================================

# A pin that stays over the slew limit once its driver has the fastest
# flavor sits at the end of a long wire. A buffer halfway along takes over
# the pins over the limit, so each half of the wire carries about a quarter
# of the delay. The buffer is placed at the midpoint and legalized, and both
# nets are routed in the fast session.
set repeat_cell BUFx6f_ASAP7_75t_SL

proc pin_location {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} {
    utl::error FLW 966 "no layout pin for [get_full_name $pin]"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc repeat_slew_pins {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads [dict create]
  foreach name $pins {
    set pin [get_pins $name]
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net_name net_loads} $loads {
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $driver] != 1} {
      log_line "  no repeater on $net_name: it has no single driving pin"
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    set load_x 0
    set load_y 0
    foreach pin $net_loads {
      lassign [pin_location $pin] x y
      set load_x [expr {$load_x + $x / double([llength $net_loads])}]
      set load_y [expr {$load_y + $y / double([llength $net_loads])}]
    }
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    incr count
    insert_buffer -buffer_cell [get_lib_cells */$::repeat_cell] -load_pins $net_loads \
      -location [list $x $y] -buffer_name eco_repeat_$count -net_name eco_repeat_net_$count
    log_line [format "  repeater %d at (%.1f, %.1f) um on %s for %d pins, %.1f um from its driver" \
      $count $x $y $net_name [llength $net_loads] \
      [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $dbu}]]
  }
  log_line "Repeaters: $count on [dict size $loads] nets"
}

# Places after legalization
proc report_repeater_places {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_repeat_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      log_line [format "  %s placed at (%.1f, %.1f) um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
