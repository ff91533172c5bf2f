# ==============================================================================
# pdn_branches.tcl
# Sensor supply branches to the sensor bumps, trim at the die edge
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

set sensor [[$block findInst u_thermal_sensor] getBBox]
set halo   [expr {round(5.0 * $dbu)}]
set window [list [expr {[$sensor xMin] - $halo}] [expr {[$sensor yMin] - $halo}] \
                 [expr {[$sensor xMax] + $halo}] [expr {[$sensor yMax] + $halo}]]
lassign $window window_left window_bottom window_right window_top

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
set rows [strap_gaps M8 $sensor_bottom $sensor_top]
if {[llength $rows] < 2} {
  utl::error FLW 931 "sensor leaves [llength $rows] M8 tracks for its landing straps"
}

# Each rail's branch is a landing strap on M8 across the sensor's M7 straps
# and a riser on M9 under the rail's sensor bump. The riser goes on to the
# nearest lattice bump of the rail, whose pad it joins, so that the net stays
# in one piece within the block; no other load hangs on the branch.
set used_rows {}
foreach site [sensor_sites] {
  lassign $site net_name pad_x pad_y column
  set net   [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]

  # Landing row nearest the pad
  set landing ""
  foreach row $rows {
    if {$row ni $used_rows && ($landing eq "" || abs($row - $pad_y) < abs($landing - $pad_y))} {
      set landing $row
    }
  }

  # Lattice bump of the rail with the shortest riser and feeder, and a free
  # row under its pad
  set best {}
  foreach bump [bump_sites] {
    lassign $bump bump_net x y
    if {$bump_net eq $net_name} {
      set distance [expr {abs($x - $column) + abs($y - $pad_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
  }
  lassign $best distance bump_x bump_y
  set feed ""
  foreach row [strap_gaps M8 [expr {$bump_y - 8 * $dbu}] [expr {$bump_y + 8 * $dbu}]] {
    if {$row ni $used_rows && $row != $landing && ($feed eq "" || abs($row - $bump_y) < abs($feed - $bump_y))} {
      set feed $row
    }
  }
  if {$landing eq "" || $feed eq ""} {
    utl::error FLW 933 "no free M8 track for the $net_name sensor branch"
  }
  lappend used_rows $landing $feed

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

  # Riser on M9 over the pad's span, the landing row and the feed row
  set low  [expr {min($landing, $feed, $pad_y - 8 * $dbu)}]
  set high [expr {max($landing, $feed, $pad_y + 8 * $dbu)}]
  odb::dbSBox_create $swire [$tech findLayer M9] [expr {$column - $::strap_half}] \
    [expr {$low - $::strap_half}] [expr {$column + $::strap_half}] [expr {$high + $::strap_half}] STRIPE
  foreach y [list $landing $feed] {
    add_via_array $swire VIA89 [expr {$column - $::strap_half}] [expr {$y - $::strap_half}] \
      [expr {$column + $::strap_half}] [expr {$y + $::strap_half}]
  }

  # Feeder on M8 to the lattice bump's own M9 strap, joined under its pad
  odb::dbSBox_create $swire [$tech findLayer M8] [expr {min($column, $bump_x) - $::strap_half}] \
    [expr {$feed - $::strap_half}] [expr {max($column, $bump_x) + $::strap_half}] \
    [expr {$feed + $::strap_half}] STRIPE
  add_via_array $swire VIA89 [expr {$bump_x - $::strap_half}] [expr {$feed - $::strap_half}] \
    [expr {$bump_x + $::strap_half}] [expr {$feed + $::strap_half}]
  utl::info FLW 932 [format "%s sensor bump at (%.2f, %.2f) um, riser at x %.2f um, joined to the bump at (%.2f, %.2f) um" \
    $net_name [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}] [expr {$column / double($dbu)}] \
    [expr {$bump_x / double($dbu)}] [expr {$bump_y / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Die edge
# ------------------------------------------------------------------------------

# pdngen may let the M8 and M9 straps run past the die edge, onto the upper
# layers' own grid. Any such ends are cut back to the die, together with the
# pin shapes drawn over them.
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
