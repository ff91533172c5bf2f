# ==============================================================================
# eco1_picture.tcl
# Picture of a functional ECO's cells in the final database
# ==============================================================================

# Run as: openroad -exit -no_init -no_splash eco1_picture.tcl, with ODB,
# REROUTED (the route session's list of kept nets it rerouted), AREA (x0 y0
# x1 y1 in um) and OUT (a .png). Placement view without fill: the ECO's new
# logic cells in group 0, its hold buffers in group 1, its new flops in
# group 2, and the kept nets that the route changed in group 3. ECO_PREFIX
# and ECO_NEW_FLOPS name the cells of an ECO other than ECO 1.
read_db $::env(ODB)
set prefix    [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
set new_flops [expr {[info exists ::env(ECO_NEW_FLOPS)] ? $::env(ECO_NEW_FLOPS) : "u_registers.hysteresis*"}]
set block [ord::get_db_block]
set ::eco1_new {}
set ::eco1_hold {}
set ::eco1_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${prefix}_hold_* $name]} {
    lappend ::eco1_hold $name
  } elseif {[string match ${prefix}_* $name]} {
    lappend ::eco1_new $name
  } elseif {[string match $new_flops $name]} {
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
set flop_count [expr {[info exists ::env(ECO_FLOP_COUNT)] ? $::env(ECO_FLOP_COUNT) : 12}]
if {[llength $::eco1_new] == 0 || [llength $::eco1_flops] != $flop_count} {
  utl::error FLW 1003 "the database holds no cells of the ECO ($prefix)"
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
