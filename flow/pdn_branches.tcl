# ==============================================================================
# pdn_branches.tcl
# Sensor supply branches from the sensor's own straps to its nearest bumps
# ==============================================================================

# Runs after the flow's pdngen has built the grids that pdn.tcl defines. The
# flow sources this file inside a procedure, so shared values are global.
source [file join [file dirname [info script]] bumps.tcl]

# ------------------------------------------------------------------------------
# Sensor branches
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set tech   [ord::get_db_tech]
set ::strap_half [expr {round(0.8 * $dbu)}]
set ::cut_pitch  [expr {round(0.114 * $dbu)}]
set ::cut_inset  [expr {round(0.1 * $dbu)}]

# Via arrays of single cuts over the overlap of two shapes
proc add_via_array {swire via_name x_min y_min x_max y_max} {
  global cut_pitch cut_inset
  set via [[ord::get_db_tech] findVia $via_name]
  for {set x [expr {$x_min + $cut_inset}]} {$x <= $x_max - $cut_inset} {incr x $cut_pitch} {
    for {set y [expr {$y_min + $cut_inset}]} {$y <= $y_max - $cut_inset} {incr y $cut_pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}

# Centres of the free tracks between the core straps of both nets
proc strap_gaps {layer_name low high} {
  set edges [lsort -integer -index 0 [concat [supply_straps VDD $layer_name] [supply_straps VSS $layer_name]]]
  set gaps {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set centre [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
    if {$centre > $low + 2 * $::strap_half && $centre < $high - 2 * $::strap_half} {
      lappend gaps $centre
    }
  }
  return $gaps
}

set sensor [[$block findInst u_thermal_sensor] getBBox]
set halo   [expr {round(5.0 * $dbu)}]
set window [list [expr {[$sensor xMin] - $halo}] [expr {[$sensor yMin] - $halo}] \
                 [expr {[$sensor xMax] + $halo}] [expr {[$sensor yMax] + $halo}]]
lassign $window window_left window_bottom window_right window_top
set centre_x [expr {([$sensor xMin] + [$sensor xMax]) / 2}]
set centre_y [expr {([$sensor yMin] + [$sensor yMax]) / 2}]

# Rows for the landing straps must cross the sensor's own M7 straps, which
# cover the sensor's pins only.
set sensor_bottom $window_top
set sensor_top    $window_bottom
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" &&
          [$box xMin] >= $window_left && [$box xMax] <= $window_right &&
          [$box yMin] >= $window_bottom && [$box yMax] <= $window_top} {
        set sensor_bottom [expr {min($sensor_bottom, [$box yMin])}]
        set sensor_top    [expr {max($sensor_top, [$box yMax])}]
      }
    }
  }
}

set columns [strap_gaps M9 $window_left $window_right]
set rows    [strap_gaps M8 $sensor_bottom $sensor_top]
if {[llength $columns] < 2 || [llength $rows] < 2} {
  utl::error FLW 931 "sensor window leaves [llength $columns] M9 and [llength $rows] M8 tracks for its branches"
}

set used_rows {}
foreach net_name {VDD VSS} index {0 1} {
  set net   [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]

  # Nearest bump of the rail
  set best {}
  foreach site [bump_sites] {
    lassign $site site_net x y
    if {$site_net ne $net_name} {
      continue
    }
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  lassign $best distance bump_x bump_y

  # Row under the pad, and a landing row in the window when that one is not
  set feed {}
  foreach row [strap_gaps M8 [expr {$bump_y - 8 * $dbu}] [expr {$bump_y + 8 * $dbu}]] {
    if {$row ni $used_rows && ($feed eq "" || abs($row - $bump_y) < abs($feed - $bump_y))} {
      set feed $row
    }
  }
  set landing $feed
  if {$feed ni $rows} {
    set landing ""
    foreach row $rows {
      if {$row ni $used_rows} {
        set landing $row
        break
      }
    }
  }
  if {$landing eq "" || $feed eq ""} {
    utl::error FLW 933 "no free M8 track for the $net_name sensor branch"
  }
  lappend used_rows $landing $feed
  set column [lindex $columns $index]

  # Landing strap on M8 across the sensor's M7 straps
  odb::dbSBox_create $swire [$tech findLayer M8] $window_left [expr {$landing - $::strap_half}] \
    $window_right [expr {$landing + $::strap_half}] STRIPE
  foreach sensor_swire [$net getSWires] {
    foreach box [$sensor_swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box xMin] >= $window_left && [$box xMax] <= $window_right &&
          [$box yMin] <= $landing && [$box yMax] >= $landing} {
        add_via_array $swire VIA78 [$box xMin] [expr {$landing - $::strap_half}] \
          [$box xMax] [expr {$landing + $::strap_half}]
      }
    }
  }

  # Riser on M9 from the landing row to the feed row
  if {$landing != $feed} {
    odb::dbSBox_create $swire [$tech findLayer M9] [expr {$column - $::strap_half}] \
      [expr {min($landing, $feed) - $::strap_half}] [expr {$column + $::strap_half}] \
      [expr {max($landing, $feed) + $::strap_half}] STRIPE
    foreach y [list $landing $feed] {
      add_via_array $swire VIA89 [expr {$column - $::strap_half}] [expr {$y - $::strap_half}] \
        [expr {$column + $::strap_half}] [expr {$y + $::strap_half}]
    }
  }

  # Feeder on M8 to the bump's own M9 strap, joined under the pad
  odb::dbSBox_create $swire [$tech findLayer M8] [expr {min($column, $bump_x) - $::strap_half}] \
    [expr {$feed - $::strap_half}] [expr {max($column, $bump_x) + $::strap_half}] \
    [expr {$feed + $::strap_half}] STRIPE
  add_via_array $swire VIA89 [expr {$bump_x - $::strap_half}] [expr {$feed - $::strap_half}] \
    [expr {$bump_x + $::strap_half}] [expr {$feed + $::strap_half}]
  utl::info FLW 932 [format "%s sensor branch to the bump at (%.1f, %.1f) um" \
    $net_name [expr {$bump_x / double($dbu)}] [expr {$bump_y / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Bottom rail
# ------------------------------------------------------------------------------

# pdngen leaves the VSS rail of the bottom row unjoined, because its via
# stacks would reach 23 nm below the die; the top row's stacks, equally
# far past the edge, are built. The bottom rail gets the via stacks of the
# rail above it, on its own net's M5 straps, so the bottom row's cells reach
# the grid.
set stack_vias {}
set rail_via  ""
set rail_box  ""
set patch     {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box yMin] > 400 || [$box yMax] < 100} {
      continue
    }
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set name [$via getName]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[string match via1_* $name]} {
        set rail_via $via
        set rail_box [list [expr {([$box xMin] + [$box xMax]) / 2}] $centre_y]
      } elseif {[regexp {^VIA(23|34|45)_} $name] && [dict size $stack_vias] < 3} {
        dict set stack_vias $name [list $via [expr {$centre_y - [$box yMin]}]]
      }
    } elseif {[[$box getTechLayer] getName] eq "M3" && $patch eq ""} {
      set patch [list [$box getDX] [$box getDY]]
    }
  }
}
set bottom_rail ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && [$box yMin] < 0 && [$box yMax] > 0} {
      set bottom_rail $box
      set rail_swire $swire
    }
  }
}
if {$bottom_rail ne ""} {
  if {$rail_via eq "" || [dict size $stack_vias] != 3 || $patch eq ""} {
    utl::error FLW 937 "no via stack on the VDD rail above the bottom row to copy"
  }
  set stacks 0
  odb::dbSBox_create $rail_swire $rail_via [lindex $rail_box 0] 0 FOLLOWPIN
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" ||
          [$box yMin] > 0 || [$box yMax] < 0 ||
          [$box xMin] < [$bottom_rail xMin] || [$box xMax] > [$bottom_rail xMax]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach name [dict keys $stack_vias] {
        odb::dbSBox_create $rail_swire [lindex [dict get $stack_vias $name] 0] $x 0 STRIPE
      }
      lassign $patch width height
      odb::dbSBox_create $rail_swire [$tech findLayer M3] [expr {$x - $width / 2}] [expr {-$height / 2}] \
        [expr {$x + $width / 2}] [expr {$height / 2}] STRIPE
      incr stacks
    }
  }
  utl::info FLW 938 "bottom VSS rail joined to $stacks M5 straps"
}

# ------------------------------------------------------------------------------
# Die edge
# ------------------------------------------------------------------------------

# pdngen lets the M8 and M9 straps run 9 nm past the die edge, onto the
# upper layers' own grid. Those ends are cut back to the die, together with
# the pin shapes drawn over them. The rails of the outermost rows and their
# via stacks stay across the edge by half their width, as the cells' own
# rails do, because the core is the die.
set die [$block getDieArea]
proc clipped_box {box die} {
  return [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
               [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
}
proc outside_die {box die} {
  return [expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
                [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}]
}
foreach net_name {VDD VSS} {
  set clipped 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9} || ![outside_die $box $die]} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      lassign [clipped_box $box $die] x_min y_min x_max y_max
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max $shape
      incr clipped
    }
  }
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[outside_die $box $die]} {
        set layer [$box getTechLayer]
        lassign [clipped_box $box $die] x_min y_min x_max y_max
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
        incr clipped
      }
    }
  }
  utl::info FLW 936 "$net_name: $clipped shapes cut back to the die edge"
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# The block's supply pins are its M9 straps. The grid generator also gives
# the pins shapes where lower straps and rails meet the die edge; those shapes
# are removed.
foreach net_name {VDD VSS} {
  set removed 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    set kept 0
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        incr kept
      } else {
        odb::dbBox_destroy $box
        incr removed
      }
    }
    if {$kept == 0} {
      odb::dbBPin_destroy $bpin
    }
  }
  utl::info FLW 934 "$net_name: $removed supply pin shapes below M9 removed"
}
