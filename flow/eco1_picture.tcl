# ==============================================================================
# eco1_picture.tcl
# Picture of the ECO 1 cells in the final database
# ==============================================================================

# Run as: openroad -exit -no_init -no_splash eco1_picture.tcl, with ODB,
# REROUTED (the route session's list of kept nets it rerouted), AREA (x0 y0
# x1 y1 in um) and OUT (a .png). Placement view without fill: the ECO's new
# logic cells in group 0, its hold buffers in group 1, the new hysteresis
# flops in group 2, and the kept nets that the route changed in group 3.
read_db $::env(ODB)
set block [ord::get_db_block]
set ::eco1_new {}
set ::eco1_hold {}
set ::eco1_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_hold_* $name]} {
    lappend ::eco1_hold $name
  } elseif {[string match eco1_* $name]} {
    lappend ::eco1_new $name
  } elseif {[string match u_registers.hysteresis* $name]} {
    lappend ::eco1_flops $name
  }
}
set ::eco1_rerouted {}
set file [open $::env(REROUTED)]
foreach line [split [read $file] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend ::eco1_rerouted $line
  }
}
close $file
puts "Picture: [llength $::eco1_new] new cells, [llength $::eco1_hold] hold buffers,\
  [llength $::eco1_flops] new flops, [llength $::eco1_rerouted] rerouted kept nets"
if {[llength $::eco1_new] == 0 || [llength $::eco1_flops] != 12} {
  utl::error FLW 1003 "the database holds no ECO 1 cells"
}

proc eco1_draw {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::eco1_new { gui::highlight_inst $name 0 }
  foreach name $::eco1_hold { gui::highlight_inst $name 1 }
  foreach name $::eco1_flops { gui::highlight_inst $name 2 }
  foreach name $::eco1_rerouted { gui::highlight_net $name 3 }
  lassign $::env(AREA) x0 y0 x1 y1
  save_image -area [list $x0 $y0 $x1 $y1] -width 1200 $::env(OUT)
}
gui::show "eco1_draw" false
if {![file exists $::env(OUT)]} {
  utl::error FLW 1004 "no picture written to $::env(OUT)"
}
