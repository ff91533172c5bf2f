# ==============================================================================
# blockages.tcl
# Sensor halo, above-row SRAM strip and SAD array region
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Sensor halo
# Tapcell keeps only the common macro halo clear, so the taps and end caps
# that it put inside the sensor's wider halo are removed again.
set sensor [[$block findInst u_thermal_sensor] getBBox]
set halo   [expr {round($::env(SENSOR_HALO) * $dbu)}]
set keepout [odb::dbBlockage_create $block \
  [expr {[$sensor xMin] - $halo}] [expr {[$sensor yMin] - $halo}] \
  [expr {[$sensor xMax] + $halo}] [expr {[$sensor yMax] + $halo}]]
set area [$keepout getBBox]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" &&
      [$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] &&
      [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
    odb::dbInst_destroy $inst
  }
}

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

# Zone extents
# The channels between the tiers stay open: the plan puts the stream pins,
# the window loader and the field selects there.
dict for {zone boxes} $zones {
  set left   [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set right  [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set bottom [tcl::mathfunc::max {*}[lmap box $boxes { expr {[$box yMin] == [$die yMin] ? [$box yMax] : [$die yMin]} }]]
  set top    [tcl::mathfunc::min {*}[lmap box $boxes { expr {[$box yMax] == [$die yMax] ? [$box yMin] : [$die yMax]} }]]
  dict set zones $zone [list $left $bottom $right $top]
}

# Strip between the above-row SRAM and the east zone
set above [[$block findInst u_above_row.u_macro] getBBox]
set strip [odb::dbBlockage_create $block [$above xMax] [$above yMin] \
  [lindex [dict get $zones east] 0] [$above yMax]]
$strip setSoft

# SAD array region
# From the west zone's edge, past the pin-access gap, to the set fraction of
# the die width, and the set height centred on the sensor. The placer counts
# every blockage of the die against each region, so the region is kept clear
# of channel blockages.
set region_left   [expr {[lindex [dict get $zones west] 2] + round($::env(MACRO_GAP) * $dbu)}]
set region_right  [expr {round($::env(SAD_REGION_RIGHT) * [$die xMax])}]
set sensor_middle [expr {([$sensor yMin] + [$sensor yMax]) / 2}]
set region_half   [expr {round($::env(SAD_REGION_HEIGHT) * $dbu / 2)}]
set region_bottom [expr {max([$die yMin], $sensor_middle - $region_half)}]
set region_top    [expr {min([$die yMax], $sensor_middle + $region_half)}]
set region [odb::dbRegion_create $block sad_array]
odb::dbBox_create $region $region_left $region_bottom $region_right $region_top
set group [odb::dbGroup_create $region sad_array]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_sad_array.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 921 [format "SAD array region x %.2f to %.2f um, y %.2f to %.2f um, %d cells" \
  [expr {$region_left / double($dbu)}] [expr {$region_right / double($dbu)}] \
  [expr {$region_bottom / double($dbu)}] [expr {$region_top / double($dbu)}] $members]
