# ==============================================================================
# eco_route_probe.tcl
# First passes of the ECO route, with markers per pass
# ==============================================================================

# The fast session's edit is repeated by sourcing eco.tcl unchanged with
# ECO_ROUTE = 0, which leaves the edited design in memory and writes it as
# ECO_OUTPUT. This script then routes it with eco.tcl's router arguments, a
# marker report per pass and a fixed last pass.
set probe_dir   $::env(ECO_PROBE_DIR)
set probe_route $::env(ECO_PROBE_ROUTE)
set end_iter    $::env(ECO_PROBE_END_ITER)
if {$::env(ECO_ROUTE) != 0} {
  utl::error FLW 970 "the probe routes by itself, so eco.tcl must run with ECO_ROUTE=0"
}
file mkdir $probe_dir

proc write_lines {file_name header lines} {
  set file [open $file_name w]
  puts $file "# $header"
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# write_wire_signatures
source [file join [file dirname [file normalize [info script]]] wire_signatures.tcl]

# ------------------------------------------------------------------------------
# Routed database before the ECO
# ------------------------------------------------------------------------------

# Read into a database of its own and dropped before the ECO's input is
# loaded, so that both are never held at once.
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(RESULTS_DIR)/$::env(ECO_PROBE_REFERENCE)
set reference_block [[$reference getChip] getBlock]
set reference_cells [dict create]
foreach inst [$reference_block getInsts] {
  dict set reference_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [box_text [$inst getBBox]] [[$inst getMaster] isFiller]]
}
set reference_nets [dict create]
foreach net [$reference_block getNets] {
  dict set reference_nets [$net getName] [expr {[$net getWire] ne "NULL"}]
}
odb::dbDatabase_destroy $reference

# ------------------------------------------------------------------------------
# Fast session's edit
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] eco.tcl]

# The fast session removes fillers right before its route; the slow session
# has removed them already, so this is expected to find none.
remove_fillers

# ------------------------------------------------------------------------------
# State before the route
# ------------------------------------------------------------------------------

set eco_nets [unrouted_nets]
set lines {}
set classes [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net isSpecial]} {
    set class special
  } elseif {[$net getWire] ne "NULL"} {
    set class kept
  } elseif {$pins >= 2} {
    set class eco
  } else {
    set class open
  }
  if {![dict exists $reference_nets $name]} {
    set before new
  } elseif {[dict get $reference_nets $name]} {
    set before routed
  } else {
    set before unrouted
  }
  dict incr classes $class
  lappend lines "$name $class $before $pins"
}
write_lines $probe_dir/nets.txt "net class before_eco pins" $lines
if {[dict get $classes eco] != [llength $eco_nets]} {
  utl::error FLW 971 "[dict get $classes eco] nets listed as the ECO's own, eco.tcl counts [llength $eco_nets]"
}

set fillers {}
set changed {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  set box [box_text [$inst getBBox]]
  if {![dict exists $reference_cells $name]} {
    lappend changed "added $name - $master $box"
    continue
  }
  lassign [dict get $reference_cells $name] old_master old_location old_orient
  set moved [expr {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]}]
  if {$moved} {
    lappend changed "moved $name $old_master $master $box"
  } elseif {$old_master ne $master} {
    set same_layout [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $old_master {}] eq
                           [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]}]
    lappend changed "[expr {$same_layout ? "swapped" : "resized"}] $name $old_master $master $box"
  }
}
dict for {name cell} $reference_cells {
  if {[dict exists $present $name]} {
    continue
  }
  lassign $cell master location orient box filler
  if {$filler} {
    lappend fillers "$name $master $box"
  } else {
    lappend changed "removed $name $master - $box"
  }
}
write_lines $probe_dir/fillers_removed.txt "cell master xmin ymin xmax ymax" $fillers
write_lines $probe_dir/cells_changed.txt "change cell old_master new_master xmin ymin xmax ymax" $changed
write_wire_signatures $probe_dir/wires_before.txt

# Router arguments as eco.tcl builds them, then the probe's own
set eco_route_args {}
append_env_var eco_route_args dbProcessNode -db_process_node 1
append_env_var eco_route_args OR_SEED -or_seed 1
append_env_var eco_route_args OR_K -or_k 1
append_env_var eco_route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var eco_route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var eco_route_args DISABLE_VIA_GEN -disable_via_gen 0
set route_args $eco_route_args
append_env_var eco_route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend eco_route_args -output_drc $::env(REPORTS_DIR)/5_5_eco_fast_drc.rpt -verbose 1
lappend route_args -droute_end_iter $end_iter -drc_report_iter_step 1 \
  -output_drc $probe_dir/drc.rpt -verbose 1

set summary [list \
  "dbu [$block getDbUnitsPerMicron]" \
  "eco_nets [llength $eco_nets]" \
  "route $probe_route" \
  "end_iter $end_iter" \
  "eco_route_args $eco_route_args" \
  "probe_route_args $route_args"]
write_lines $probe_dir/probe.txt "key value" $summary
puts "Probe: [llength $eco_nets] ECO nets, [llength $fillers] fillers removed, [llength $changed] cells changed"
puts "Probe: eco.tcl routes with: $eco_route_args"

# ------------------------------------------------------------------------------
# First passes of the route
# ------------------------------------------------------------------------------

if {!$probe_route} {
  puts "Probe: route skipped (ECO_PROBE_ROUTE=0)"
  exit
}

# The per-pass report of -drc_report_iter_step leaves out pass 0, the one
# under study; the router's report debug group writes every pass.
set_debug_level DRT report 1
puts "Probe: routing with: $route_args"
detailed_route {*}$route_args
puts "Probe: signal nets without wires after the route: [llength [unrouted_nets]]"
write_wire_signatures $probe_dir/wires_after.txt
write_db $::env(RESULTS_DIR)/5_5_probe_route.odb

set missing {}
for {set pass 0} {$pass < $end_iter} {incr pass} {
  if {![file exists $probe_dir/drc.rpt-$pass.rpt]} {
    lappend missing $pass
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 972 "no marker report for pass [join $missing {, }]"
}
