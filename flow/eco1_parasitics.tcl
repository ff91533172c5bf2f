# ==============================================================================
# eco1_parasitics.tcl
# Parasitics and constraints of a functional ECO's database
# ==============================================================================

# Nets that the ECO left alone keep the start database's extracted
# parasitics (ECO1_SPEF), and nets that it touched are estimated from their
# global routes. The SPEF is read after the estimate, without the touched
# nets, so that it replaces the estimate on every other net.
# Names are compared without their escapes, which the SPEF and the database
# place differently.
set touched_names {}
set touched [dict create]
set file [open $::env(ECO1_NETS)]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    lappend touched_names $name
    dict set touched [string map {\\ ""} $name] 1
  }
}
close $file

set spef_in  [open $::env(ECO1_SPEF)]
set filtered $::env(RESULTS_DIR)/[file tail [file rootname $::env(ECO1_INPUT)]]_kept.spef
set spef_out [open $filtered w]
set names [dict create]
set section ""
set skip 0
set skipped 0
while {[gets $spef_in line] >= 0} {
  if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line -> section]} {
    set skip 0
  }
  if {$section eq "NAME_MAP" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> key name]} {
    dict set names $key [string map {\\ ""} $name]
  } elseif {$section eq "D_NET" && [regexp {^\*D_NET\s+(\S+)} $line -> key]} {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
    set skip [dict exists $touched $name]
    incr skipped $skip
  }
  if {!$skip} {
    puts $spef_out $line
  }
}
close $spef_in
close $spef_out
unset names
log_line "Touched nets left out of the start database's SPEF: $skipped of [dict size $touched]"

# Coupling capacitance in the SPEF to a net that the ECO removed is dropped
# with a warning each (STA-1650).
suppress_message STA 1650
proc eco1_parasitics {} {
  estimate_parasitics -global_routing
  read_spef $::filtered
}
eco1_parasitics

# The port budgets count from the register nearest the mean clock arrival,
# so the constraints are read once the parasitics are in, and the SPEF once
# more after them, as in the timing ECO.
set ::clock_tree_built 1
read_sdc $::eco1_sdc
set_propagated_clock [all_clocks]
read_spef $filtered
