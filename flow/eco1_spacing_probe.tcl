# ==============================================================================
# eco1_spacing_probe.tcl
# Input of a probe route: ECO nets beside kept clock wires with double spacing
# ==============================================================================

# Loads ECO1_INPUT, gives the ECO nets named in SPACING_NETS a rule of twice
# each routing layer's spacing up to M7 (ECO1_CLOCK_SPACING, the clock
# tree's rule), removes their wires and keeps their guides, and writes
# ECO1_OUTPUT. flow/eco1_route.tcl then routes it: it lifts the rules from
# nets that keep wires, and these nets, without wires, keep theirs. This is
# a study of the price of the spacing that the ECO route gives up; it is
# not a step of the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT) [file rootname $::env(ECO1_INPUT)].sdc
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set rule [odb::dbTechNonDefaultRule_create $block ECO1_CLOCK_SPACING]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} {
    continue
  }
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
set file [open $::env(SPACING_NETS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] == 0} {
    utl::error FLW 1006 "net $name is missing or has no guides"
  }
  $net setNonDefaultRule $rule
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Probe: [llength $names] ECO nets given the double spacing rule and unrouted"
set output $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)
write_db [file rootname $output]_partial.odb
file copy -force [file rootname $::env(RESULTS_DIR)/$::env(ECO1_INPUT)].sdc [file rootname $output].sdc
file rename -force [file rootname $output]_partial.odb $output
