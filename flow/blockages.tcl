# ==============================================================================
# blockages.tcl
# Sensor halo, SRAM channel blockages and SAD array region
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Sensor halo
set sensor [[$block findInst u_thermal_sensor] getBBox]
set halo   [expr {round($::env(SENSOR_HALO) * $dbu)}]
odb::dbBlockage_create $block \
  [expr {[$sensor xMin] - $halo}] [expr {[$sensor yMin] - $halo}] \
  [expr {[$sensor xMax] + $halo}] [expr {[$sensor yMax] + $halo}]

# SRAM zones
set zones [dict create west {} east {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set zone [expr {[$box xMin] + [$box xMax] < [$die xMax] ? "west" : "east"}]
  dict lappend zones $zone $box
}

# Channels between the tiers
# Soft blockages keep global placement from packing logic between the SRAMs,
# whose pins and input buffers need the room. Repair buffers may still go there.
dict for {zone boxes} $zones {
  set left   [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set right  [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set bottom [tcl::mathfunc::max {*}[lmap box $boxes { expr {[$box yMin] == [$die yMin] ? [$box yMax] : [$die yMin]} }]]
  set top    [tcl::mathfunc::min {*}[lmap box $boxes { expr {[$box yMax] == [$die yMax] ? [$box yMin] : [$die yMax]} }]]
  set channel [odb::dbBlockage_create $block $left $bottom $right $top]
  $channel setSoft
  dict set zones $zone [list $left $bottom $right $top]
}

# Strip between the above-row SRAM and the east zone
set above [[$block findInst u_above_row.u_macro] getBBox]
set strip [odb::dbBlockage_create $block [$above xMax] [$above yMin] \
  [lindex [dict get $zones east] 0] [$above yMax]]
$strip setSoft

# SAD array region
# From the west zone's edge, past the pin-access gap, to the set fraction of
# the die width, over the whole height around the sensor.
set region_left  [expr {[lindex [dict get $zones west] 2] + round($::env(MACRO_GAP) * $dbu)}]
set region_right [expr {round($::env(SAD_REGION_RIGHT) * [$die xMax])}]
set region [odb::dbRegion_create $block sad_array]
odb::dbBox_create $region $region_left [$die yMin] $region_right [$die yMax]
set group [odb::dbGroup_create $region sad_array]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_sad_array.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 921 [format "SAD array region x %.2f to %.2f um, %d cells" \
  [expr {$region_left / double($dbu)}] [expr {$region_right / double($dbu)}] $members]
