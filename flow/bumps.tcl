# ==============================================================================
# bumps.tcl
# Bump lattice, sensor bumps and their feed points on M9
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

# Centres of the free tracks between the core straps of both nets
proc strap_gaps {layer_name low high} {
  set half  [expr {round(0.8 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set edges [lsort -integer -index 0 [concat [supply_straps VDD $layer_name] [supply_straps VSS $layer_name]]]
  set gaps {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set centre [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
    if {$centre > $low + 2 * $half && $centre < $high - 2 * $half} {
      lappend gaps $centre
    }
  }
  return $gaps
}

# ------------------------------------------------------------------------------
# Lattice
# ------------------------------------------------------------------------------

# Each rail has a bump every 50 um in both directions. The VSS lattice sits
# 12.5 um east, on its own M9 straps, and 25 um north of the VDD lattice. The
# whole lattice is centred on the die: VDD's west and south margins equal
# VSS's east and north margins, and every pad keeps 8 um inside the die.
# pdn.tcl lays the M9 straps through these columns.
proc bump_lattice {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set pitch   [expr {50 * $dbu}]
  set shift_x [expr {round(12.5 * $dbu)}]
  set shift_y [expr {25 * $dbu}]
  set pad     [expr {16 * $dbu}]
  set columns [expr {([$die dx] - $pad - $shift_x) / $pitch + 1}]
  set rows    [expr {([$die dy] - $pad - $shift_y) / $pitch + 1}]
  set x0 [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch - $shift_x) / 2}]
  set y0 [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch - $shift_y) / 2}]
  return [list $x0 $y0 $columns $rows $pitch $shift_x $shift_y]
}

# Centre of the first VSS M9 strap, in um from the core edge, for pdn.tcl
proc m9_offset {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [bump_lattice] x0 y0 columns rows pitch shift_x
  set strap_pitch [expr {25 * $dbu}]
  set first [expr {($x0 + $shift_x - [[$block getCoreArea] xMin]) % $strap_pitch}]
  return [expr {$first / double($dbu)}]
}

# ------------------------------------------------------------------------------
# Sensor bumps
# ------------------------------------------------------------------------------

# A dedicated pair of bumps stands over the sensor, so that its supply starts
# at a feed point that nothing else draws on. Each pad lands only on the
# sensor's own M9 riser of its rail, which runs in a gap between the core
# straps; the pad is centred on the neighbouring core strap of the other rail
# and so covers no core strap of its own. The VDD pad lies 12.5 um south and
# the VSS pad 12.5 um north of the sensor centre, 25 um apart in y and 12.5 um
# in x like neighbouring lattice bumps. Sites are {net x y column} in
# database units.
proc sensor_sites {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [[$block findInst u_thermal_sensor] getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [strap_gaps M9 [$box xMin] [$box xMax]]
  if {[llength $gaps] < 2} {
    utl::error FLW 945 "sensor spans [llength $gaps] M9 gaps, two are needed for its risers"
  }

  # Two neighbouring gaps nearest the centre
  set best {}
  foreach left [lrange $gaps 0 end-1] right [lrange $gaps 1 end] {
    set distance [expr {abs(($left + $right) / 2 - $centre_x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left $right]
    }
  }
  lassign $best distance left right

  set sites {}
  foreach net_name {VDD VSS} other {VSS VDD} column [list $left $right] \
      y [list [expr {$centre_y - round(12.5 * $dbu)}] [expr {$centre_y + round(12.5 * $dbu)}]] {
    set pad_x ""
    foreach strap [supply_straps $other M9] {
      set x [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
      if {abs($x - $column) < 7 * $dbu} {
        set pad_x $x
      }
    }
    if {$pad_x eq ""} {
      utl::error FLW 946 "no $other strap beside the $net_name sensor riser"
    }
    lappend sites [list $net_name $pad_x $y $column]
  }
  return $sites
}

# Whether a 16 um pad at x y keeps the lattice spacing, 9 um edge to edge,
# from every site in the list
proc pad_clear {x y sites} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach site $sites {
    if {max(abs($x - [lindex $site 1]), abs($y - [lindex $site 2])) < 25 * $dbu} {
      return 0
    }
  }
  return 1
}

# Regular bump sites as {net x y moved} in database units. A lattice site
# whose pad would come within 9 um of a sensor pad moves half a pitch along
# its row, onto the next M9 strap of its rail, east if that clears every other
# pad and else west. Left out, the VDD site over the sensor would leave the
# SAD lanes north-east of it 35 to 50 um from the nearest VDD bump.
proc bump_sites {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  lassign [bump_lattice] x0 y0 columns rows pitch shift_x shift_y
  set sensor [sensor_sites]
  set sites {}
  set blocked {}
  foreach net_name {VDD VSS} dx [list 0 $shift_x] dy [list 0 $shift_y] {
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + $dx + $column * $pitch}]
        set y [expr {$y0 + $dy + $row * $pitch}]
        if {[pad_clear $x $y $sensor]} {
          lappend sites [list $net_name $x $y 0]
        } else {
          lappend blocked [list $net_name $x $y]
        }
      }
    }
  }

  foreach site $blocked {
    lassign $site net_name x y
    set placed 0
    foreach step [list [expr {$pitch / 2}] [expr {-$pitch / 2}]] {
      set moved_x [expr {$x + $step}]
      set inside  [expr {$moved_x - 8 * $dbu >= [$die xMin] && $moved_x + 8 * $dbu <= [$die xMax]}]
      if {!$placed && $inside && [pad_clear $moved_x $y [concat $sensor $sites]]} {
        lappend sites [list $net_name $moved_x $y 1]
        set placed 1
      }
    }
    if {!$placed} {
      utl::error FLW 939 [format "%s lattice site at (%.2f, %.2f) um clears the sensor pads neither east nor west" \
        $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return $sites
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# Feed points of one bump: every 2 um along each strap of its net under the
# 16 um pad, clipped to the die. A lattice pad must sit on a strap of its net.
proc pad_points {net_name x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set half  [expr {8 * $dbu}]
  set step  [expr {2 * $dbu}]
  set bottom [expr {max($y - $half, [$die yMin]) + $dbu}]
  set top    [expr {min($y + $half, [$die yMax]) - $dbu}]
  set points {}
  set centred 0
  foreach strap [supply_straps $net_name M9] {
    lassign $strap low high
    if {$high < $x - $half || $low > $x + $half} {
      continue
    }
    if {$low <= $x && $high >= $x} {
      set centred 1
    }
    for {set point $bottom} {$point <= $top} {incr point $step} {
      lappend points [list [expr {($low + $high) / 2}] $point]
    }
  }
  if {!$centred} {
    utl::error FLW 947 [format "%s bump at (%.2f, %.2f) um is on no %s M9 strap" \
      $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net_name]
  }
  return $points
}

# Feed points of a sensor bump: every 2 um along the sensor's riser under the
# pad. The riser must cover the pad's whole span.
proc sensor_pad_points {net_name x y column} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set half  [expr {8 * $dbu}]
  set step  [expr {2 * $dbu}]
  set bottom [expr {$y - $half + $dbu}]
  set top    [expr {$y + $half - $dbu}]
  set covered 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" &&
          [$box xMin] <= $column && [$box xMax] >= $column &&
          [$box yMin] <= $bottom && [$box yMax] >= $top} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    utl::error FLW 948 "$net_name sensor riser does not cover its pad"
  }
  set points {}
  for {set point $bottom} {$point <= $top} {incr point $step} {
    lappend points [list $column $point]
  }
  return $points
}
