# ==============================================================================
# layout_image.tcl
# Placement pictures: the whole block, and the estimated congestion
# ==============================================================================

# Run by 'make layout-image' in the GUI without a display. IMAGE names the
# placement picture; the congestion picture takes the same name with
# _congestion before the extension.
read_db $::env(RESULTS_DIR)/3_place.odb

set block  [ord::get_db_block]
set width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set resolution [expr {$width / 1600.0}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The SAD array's cells are highlighted, so that its place around the sensor
# shows
select -type Inst -name "u_sad_array.*" -highlight 0
save_image -resolution $resolution $::env(IMAGE)
gui::clear_highlights -1

# Estimated routing congestion (RUDY) over the placement
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -resolution $resolution [file rootname $::env(IMAGE)]_congestion[file extension $::env(IMAGE)]
