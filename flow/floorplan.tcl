# ==============================================================================
# floorplan.tcl
# Die size from the synthesized area
# ==============================================================================

# Synthesized area
# Cells, SRAMs and sensor of the synthesized netlist are counted as they are,
# before scan insertion, port buffers and repair add their share.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The core takes the starting utilization. One row (0.27 um) and two M1
# tracks' worth of sites (0.108 um) are kept clear of the die on each side,
# because the rails of the outermost rows, the cells' own rails and their via
# stacks stand half a rail width past the row edge, and chip assembly abuts
# blocks on their outline. The die height is a multiple of 2.16 um, so that
# rows (0.27 um) and the M4 tracks (0.048 um) of the north tier both
# line up with the die edge; rows and M2 tracks still count from the die
# origin.
set utilization $::env(START_UTILIZATION)
set aspect      $::env(DIE_ASPECT)
set inset_x     0.108
set inset_y     0.27
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set height      [expr {2.16 * round((sqrt($core_area / $aspect) + 2 * $inset_y) / 2.16)}]
set core_height [expr {$height - 2 * $inset_y}]
set width       [expr {0.432 * round(($core_area / $core_height + 2 * $inset_x) / 0.432)}]
set core_width  [expr {$width - 2 * $inset_x}]

# Tiers of 84 um SRAMs need a channel between them for the west and east pins.
set channel [expr {$height - 2 * 84.0}]
if {$channel < 12.0} {
  utl::error FLW 901 "die height $height um leaves a channel of $channel um between the SRAM tiers"
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset_x $inset_y \
  [expr {$width - $inset_x}] [expr {$height - $inset_y}]]

set report [open $::env(REPORTS_DIR)/2_floorplan_size.txt w]
puts $report [format "%-22s %10.1f um2" "synthesized cells"  $cell_area]
puts $report [format "%-22s %10.1f um2" "macros and sensor"  $macro_area]
puts $report [format "%-22s %10.1f um2" "die"                [expr {$width * $height}]]
puts $report [format "%-22s %10.1f um2" "core"               [expr {$core_width * $core_height}]]
puts $report [format "%-22s %10.2f %%"  "utilization"        [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]
puts $report [format "%-22s %10.3f um"  "width"              $width]
puts $report [format "%-22s %10.3f um"  "height"             $height]
puts $report [format "%-22s %10.3f"     "aspect"             [expr {$width / $height}]]
close $report
puts "Die: $::env(DIE_AREA), core: $::env(CORE_AREA)"
