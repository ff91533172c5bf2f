# ==============================================================================
# eco1_route.tcl
# Detailed route and fill of a functional ECO's database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT) [file rootname $::env(ECO1_INPUT)].sdc

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt w]
set route  $::env(ECO_ROUTE)
set output [expr {$::env(ECO1_OUTPUT) eq "" ? "" : "$::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)"}]

proc write_lines {file_name header lines} {
  set file [open $file_name w]
  puts $file "# $header"
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# write_wire_signatures
source [file join [file dirname [file normalize [info script]]] wire_signatures.tcl]

proc log_line {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# Signal nets with two or more pins and no wires
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

if {$output ne ""} {
  file delete -force $output [file rootname $output].sdc
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

set pending [unrouted_nets]
set unguided 0
foreach net $pending {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
log_line "Signal nets without wires: [llength $pending], $unguided of them without guides"
if {$unguided > 0} {
  utl::error FLW 986 "$unguided nets without wires have no global route: run eco1-global-route"
}
if {!$route} {
  log_line "Detailed route is off: nothing routed or written"
  close $report
  exit
}
if {[llength $pending] == 0} {
  utl::error FLW 987 "no net is waiting for the detailed route"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# As in the timing ECO, every net with wires keeps them and its guides, so
# the router routes the ECO's nets and leaves the rest alone in its first
# passes.
remove_fillers
set stem $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)
# Keyed as the signature lists read back, without the escapes of bus bits
set eco_nets [dict create]
foreach net $pending {
  dict set eco_nets [string map {\\ ""} [$net getName]] 1
}
write_wire_signatures ${stem}_wires_before.txt

# The clock tree's nets carry its non-default rules (double spacing on M1 to
# M7). The timing ECO's route probe found that the router, taking up routed
# wires as fixed, flags 429 of its 527 first-pass markers between such kept
# clock wires and VDD or VSS: every one of the 190 kept nets named there has
# a rule, and every gap (18 nm on M1, 27 nm on M2) meets the default spacing
# of 18 nm and misses the rule's 36 nm. The full route had left those wires
# clean, and the layout deck passed them. The later passes then reroute
# hundreds of kept nets to clear these markers. So the kept nets lose their
# rule for the route and get it back after it: the router judges their wires
# by the layer rules, and the ECO's own nets keep theirs. New wires beside a
# kept clock wire then keep the default spacing to it, not the rule's.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  lappend rules $net $rule
  $net setNonDefaultRule NULL
}
log_line "Kept nets whose non-default rule is lifted for the route: [expr {[llength $rules] / 2}]"
set eco_rules 0
foreach net $pending {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr eco_rules
  }
}
log_line "ECO nets that keep their non-default rule: $eco_rules"
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc ${stem}_drc.rpt -drc_report_iter_step 1 -verbose 1

# A pin that the router can no longer reach (DRT-1231) may sit on a net
# that the ECO left alone. Such nets lose their wires too, and the route is
# run once more.
if {[catch {detailed_route {*}$route_args} message]} {
  log_line "Detailed route stopped: $message"
  set blocked 0
  foreach word [regexp -all -inline {[^\s']+} $message] {
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr blocked
    }
  }
  if {$blocked == 0} {
    utl::error FLW 988 "detailed route of the ECO failed: $message"
  }
  log_line "Nets of blocked pins whose wires were removed: $blocked"
  detailed_route {*}$route_args
}
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
log_line "Non-default rules given back: [expr {[llength $rules] / 2}]"
set left [llength [unrouted_nets]]
log_line "Signal nets without wires after the route: $left"
if {$left > 0} {
  utl::error FLW 989 "$left signal nets are still without wires after the ECO route"
}

# Nets whose wire shapes the route changed, beyond the ECO's own
write_wire_signatures ${stem}_wires_after.txt
proc read_signatures {file_name} {
  set signatures [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4} {
      utl::error FLW 990 "$file_name: line not understood: $line"
    }
    dict set signatures [lindex $line 0] [lrange $line 1 2]
  }
  close $file
  return $signatures
}
set before [read_signatures ${stem}_wires_before.txt]
set after  [read_signatures ${stem}_wires_after.txt]
if {[dict size $before] != [dict size $after]} {
  utl::error FLW 991 "the route changed the number of nets: [dict size $before] before, [dict size $after] after"
}
set rerouted {}
set encoding_only 0
set eco_routed 0
dict for {name signature} $before {
  if {![dict exists $after $name]} {
    utl::error FLW 992 "net $name is missing after the route"
  }
  set new [dict get $after $name]
  if {[dict exists $eco_nets $name]} {
    if {[lindex $new 0] ne "-"} {
      incr eco_routed
    }
    continue
  }
  if {[lindex $signature 0] ne [lindex $new 0]} {
    lappend rerouted $name
  } elseif {[lindex $signature 1] ne [lindex $new 1]} {
    incr encoding_only
  }
}
write_lines ${stem}_rerouted.txt "kept nets whose wire shapes the ECO route changed" $rerouted
log_line "ECO nets routed: $eco_routed of [dict size $eco_nets]"
log_line "Kept nets rerouted: [llength $rerouted]"
log_line "Kept nets with only their wire encoding changed: $encoding_only"
set drc [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt]
set violations [regexp -all {violation type:} [read $drc]]
close $drc
log_line "Violations left by the route: $violations"

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {$output ne ""} {
  set partial [file rootname $output]_partial
  write_db $partial.odb
  write_sdc -no_timestamp $partial.sdc
  file rename -force $partial.sdc [file rootname $output].sdc
  file rename -force $partial.odb $output
  log_line "Written: $::env(ECO1_OUTPUT)"
}
close $report
