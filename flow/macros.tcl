# ==============================================================================
# macros.tcl
# SRAM tiers, above-row SRAM and thermal sensor
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  utl::info FLW 912 [format "%-40s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Tier geometry
# The tiers stand on the first M4 track grid point (48 nm) inside the core,
# 0.144 um from the west and east die edges and 0.288 um from the south and
# north ones, so that they lie in the core and their pins stay on the die's
# M4 tracks.
set core        [$block getCoreArea]
set edge_x      [expr {0.048 * int(ceil(double([$core xMin] - [$die xMin]) / (0.048 * $dbu)))}]
set edge_y      [expr {0.048 * int(ceil(double([$core yMin] - [$die yMin]) / (0.048 * $dbu)))}]
set sram_width  16.72
set sram_height 84.0
set gap         $::env(MACRO_GAP)
set pitch       [expr {$sram_width + $gap}]
set south_y     $edge_y
set north_y     [expr {$die_height - $edge_y - $sram_height}]
set west_x      $edge_x
set east_x      [expr {$die_width - $edge_x - 4 * $sram_width - 3 * $gap}]

# Reference banks and current-CTU buffers
# West zone: bank index 0 south and 1 north, pins facing east, with the
# current-CTU buffers next to the SAD array. East zone: bank index 2 south
# and 3 north, pins facing west.
set placed 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^ref_field\[(\d)\]\.ref_bank\[(\d)\]\.u_sram\.u_macro$} $name -> field bank]} {
    set y [expr {$bank % 2 == 0 ? $south_y : $north_y}]
    if {$bank < 2} {
      place_fixed $inst [expr {$west_x + $field * $pitch}] $y MY
    } else {
      place_fixed $inst [expr {$east_x + $field * $pitch}] $y R0
    }
    incr placed
  } elseif {[regexp {^ctu_buffer\[(\d)\]\.u_sram\.u_macro$} $name -> page]} {
    place_fixed $inst [expr {$west_x + 4 * $pitch}] [expr {$page == 0 ? $south_y : $north_y}] MY
    incr placed
  }
}
if {$placed != 18} {
  utl::error FLW 911 "found $placed of the 18 reference and current-CTU SRAMs"
}

# Above-row SRAM
# Halfway up the east strip, 12 um clear of the east zone for its pins.
set above_row [$block findInst u_above_row.u_macro]
set above [$above_row getMaster]
set above_width  [expr {double([$above getWidth]) / $dbu}]
set above_height [expr {double([$above getHeight]) / $dbu}]
set above_x [expr {$east_x - 12.0 - $above_width}]
set above_y [expr {0.048 * round(($die_height - $above_height) / 2 / 0.048)}]
place_fixed $above_row $above_x $above_y R0

# Thermal sensor
# Its origin is kept on the 48 nm grid of M4 and M5, so its pins sit on tracks.
lassign $::env(SENSOR_CENTRE) centre_x centre_y
set sensor_inst [$block findInst u_thermal_sensor]
set sensor [$sensor_inst getMaster]
set sensor_width  [expr {double([$sensor getWidth]) / $dbu}]
set sensor_height [expr {double([$sensor getHeight]) / $dbu}]
set sensor_x [expr {0.048 * round(($centre_x * $die_width - $sensor_width / 2) / 0.048)}]
set sensor_y [expr {0.048 * round(($centre_y * $die_height - $sensor_height / 2) / 0.048)}]
place_fixed $sensor_inst $sensor_x $sensor_y R0
