# ==============================================================================
# bumps.tcl
# Bump sites and their feed points on the M9 straps
# ==============================================================================

# Full-length straps of a net on a layer, as {low high} across the strap
proc supply_straps {net_name layer_name} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$layer_name eq "M9" && [$box getDY] > [$die dy] / 2} {
        lappend straps [list [$box xMin] [$box xMax]]
      } elseif {$layer_name eq "M8" && [$box getDX] > [$die dx] / 2} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  return [lsort -integer -index 0 -unique $straps]
}

# Bump sites as {net x y} in database units
# Each rail has a bump every 50 um in both directions, on every other M9
# strap of its own. The VSS lattice is offset by 25 um in y.
proc bump_sites {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set pitch [expr {50 * $dbu}]
  set sites {}
  foreach net {VDD VSS} first_row {25 50} first_strap {0 1} {
    set columns {}
    foreach strap [lrange [supply_straps $net M9] $first_strap end] {
      lappend columns [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
    }
    set columns [lmap {column skip} $columns { set column }]
    for {set y [expr {$first_row * $dbu}]} {$y <= [$die yMax] - 8 * $dbu} {incr y $pitch} {
      foreach x $columns {
        lappend sites [list $net $x $y]
      }
    }
  }
  return $sites
}

# Feed points of one bump: every 2 um along each strap of its net under the
# 16 um pad, clipped to the die
proc pad_points {net_name x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set half  [expr {8 * $dbu}]
  set step  [expr {2 * $dbu}]
  set bottom [expr {max($y - $half, [$die yMin]) + $dbu}]
  set top    [expr {min($y + $half, [$die yMax]) - $dbu}]
  set points {}
  foreach strap [supply_straps $net_name M9] {
    lassign $strap low high
    if {$high < $x - $half || $low > $x + $half} {
      continue
    }
    for {set point $bottom} {$point <= $top} {incr point $step} {
      lappend points [list [expr {($low + $high) / 2}] $point]
    }
  }
  return $points
}
