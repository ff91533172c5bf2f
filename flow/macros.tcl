# ==============================================================================
# macros.tcl
# SRAM tiers, above-row SRAM and thermal sensor
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc place_fixed {name x y orient} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 911 "no instance $name"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIXED
  set box [$inst getBBox]
  utl::info FLW 912 [format "%-40s %-3s %9.3f %9.3f %9.3f %9.3f" $name $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Tier geometry
set sram_width  16.72
set sram_height 84.0
set gap         $::env(MACRO_GAP)
set pitch       [expr {$sram_width + $gap}]
set south_y     0.0
set north_y     [expr {$die_height - $sram_height}]
set east_x      [expr {$die_width - 4 * $sram_width - 3 * $gap}]

# West zone
# Bank index 0 south and 1 north, with the current-CTU buffers next to the
# SAD array. Pins face east.
for {set field 0} {$field < 4} {incr field} {
  set x [expr {$field * $pitch}]
  place_fixed "ref_field\[$field\].ref_bank\[0\].u_sram.u_macro" $x $south_y MY
  place_fixed "ref_field\[$field\].ref_bank\[1\].u_sram.u_macro" $x $north_y MY
}
place_fixed "ctu_buffer\[0\].u_sram.u_macro" [expr {4 * $pitch}] $south_y MY
place_fixed "ctu_buffer\[1\].u_sram.u_macro" [expr {4 * $pitch}] $north_y MY

# East zone
# Bank index 2 south and 3 north, pins facing west.
for {set field 0} {$field < 4} {incr field} {
  set x [expr {$east_x + $field * $pitch}]
  place_fixed "ref_field\[$field\].ref_bank\[2\].u_sram.u_macro" $x $south_y R0
  place_fixed "ref_field\[$field\].ref_bank\[3\].u_sram.u_macro" $x $north_y R0
}

# Above-row SRAM
# Halfway up the east strip, 12 um clear of the east zone for its pins.
set above [[$block findInst u_above_row.u_macro] getMaster]
set above_width  [expr {double([$above getWidth]) / $dbu}]
set above_height [expr {double([$above getHeight]) / $dbu}]
set above_x [expr {$east_x - 12.0 - $above_width}]
set above_y [expr {0.048 * round(($die_height - $above_height) / 2 / 0.048)}]
place_fixed u_above_row.u_macro $above_x $above_y R0

# Thermal sensor
# Its origin is kept on the 48 nm grid of M4 and M5, so its pins sit on tracks.
lassign $::env(SENSOR_CENTRE) centre_x centre_y
set sensor [[$block findInst u_thermal_sensor] getMaster]
set sensor_width  [expr {double([$sensor getWidth]) / $dbu}]
set sensor_height [expr {double([$sensor getHeight]) / $dbu}]
set sensor_x [expr {0.048 * round(($centre_x * $die_width - $sensor_width / 2) / 0.048)}]
set sensor_y [expr {0.048 * round(($centre_y * $die_height - $sensor_height / 2) / 0.048)}]
place_fixed u_thermal_sensor $sensor_x $sensor_y R0
