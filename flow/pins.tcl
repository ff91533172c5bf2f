# ==============================================================================
# pins.tcl
# Pin sides per interface
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Free spans of one die edge, in um, between the macros within 1 um of it
proc free_spans {edge} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set margin [expr {round(1.0 * $dbu)}]
  if {$edge in {left right}} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      left   { set touches [expr {[$box xMin] - [$die xMin] <= $margin}] }
      right  { set touches [expr {[$die xMax] - [$box xMax] <= $margin}] }
      bottom { set touches [expr {[$box yMin] - [$die yMin] <= $margin}] }
      top    { set touches [expr {[$die yMax] - [$box yMax] <= $margin}] }
    }
    if {$touches} {
      if {$edge in {left right}} {
        lappend taken [list [$box yMin] [$box yMax]]
      } else {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  set spans {}
  set start $low
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span from to
    if {$from - $margin > $start + $margin} {
      lappend spans [list [expr {($start + $margin) / double($dbu)}] [expr {($from - $margin) / double($dbu)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high - $margin > $start + $margin} {
    lappend spans [list [expr {($start + $margin) / double($dbu)}] [expr {($high - $margin) / double($dbu)}]]
  }
  return $spans
}

# Widest free span of an edge for a group of ports
proc constrain_pins {edge patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set best {}
  foreach span [free_spans $edge] {
    if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  lassign $best low high
  utl::info FLW 941 [format "%4d pins on %-6s %.1f to %.1f um (%s)" [llength $names] $edge $low $high $patterns]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
}

# Supply straps at the die edge
# The core grid's M5 straps run to the top and bottom core edges, one row
# inside the die, on the layer and tracks of the pins there, and the pin
# placer does not see them: a pin on a strap track shorts to the supply.
# Every strap that ends within 1 um of a pin edge is kept free of pins over
# its span, with one pin spacing each side.
proc strap_exclusions {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set layers [list $::env(IO_PLACER_H) $::env(IO_PLACER_V)]
  set clear  [expr {round(0.1 * $dbu)}]
  set reach  [expr {round(1.0 * $dbu)}]
  set spans  [dict create left {} right {} bottom {} top {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} {
          continue
        }
        set vertical [expr {[$box getDY] > [$box getDX]}]
        if {$vertical && [$box yMin] <= [$die yMin] + $reach} {
          dict lappend spans bottom [list [$box xMin] [$box xMax]]
        }
        if {$vertical && [$box yMax] >= [$die yMax] - $reach} {
          dict lappend spans top [list [$box xMin] [$box xMax]]
        }
        if {!$vertical && [$box xMin] <= [$die xMin] + $reach} {
          dict lappend spans left [list [$box yMin] [$box yMax]]
        }
        if {!$vertical && [$box xMax] >= [$die xMax] - $reach} {
          dict lappend spans right [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  # Neighbouring spans (a VDD and VSS pair) merge into one exclusion.
  set args {}
  set count 0
  dict for {edge list} $spans {
    set merged {}
    foreach span [lsort -integer -index 0 $list] {
      lassign $span low high
      set low [expr {$low - $clear}]
      set high [expr {$high + $clear}]
      if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
      } else {
        lappend merged [list $low $high]
      }
    }
    foreach span $merged {
      lappend args -exclude [format "%s:%.3f-%.3f" $edge \
        [expr {[lindex $span 0] / double($dbu)}] [expr {[lindex $span 1] / double($dbu)}]]
      incr count
    }
  }
  utl::info FLW 942 "$count supply strap spans at the die edges kept free of pins"
  return $args
}

# The flow's pin placement reads its extra arguments after this script.
set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] \
  [strap_exclusions]]

# Pin sides
constrain_pins left   {ref_* cur_*}
constrain_pins right  {res_*}
constrain_pins top    {col_* thermal_alert}
constrain_pins bottom {s_axi_* clk aclk sensor_clk rst_n aresetn scan_* test_mode}
