# ==============================================================================
# pins.tcl
# Pin sides per interface
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Free spans of one die edge, in um, between the macros that touch it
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
      left   { set touches [expr {[$box xMin] == [$die xMin]}] }
      right  { set touches [expr {[$box xMax] == [$die xMax]}] }
      bottom { set touches [expr {[$box yMin] == [$die yMin]}] }
      top    { set touches [expr {[$box yMax] == [$die yMax]}] }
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

# Pin sides
constrain_pins left   {ref_* cur_*}
constrain_pins right  {res_*}
constrain_pins top    {col_* thermal_alert}
constrain_pins bottom {s_axi_* clk aclk sensor_clk rst_n aresetn scan_* test_mode}
