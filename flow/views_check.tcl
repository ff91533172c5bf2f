# ==============================================================================
# views_check.tcl
# Delivered constraints and model read back in a fresh timer
# ==============================================================================

suppress_msg 1212
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_verilog $::env(NETLIST)
link_design ashcroft_mdu

# Checks as in the sign-off timing
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ------------------------------------------------------------------------------
# Constraints and wires
# ------------------------------------------------------------------------------

# Anything the reader prints, a warning included, fails the check
sta::redirect_string_begin
set failed  [catch {
  read_sdc  $::env(SDC)
  read_spef $::env(SPEF)
} message]
set printed [string trim [sta::redirect_string_end]]
if {$failed || $printed ne ""} {
  puts "FAIL $::env(SDC) does not read cleanly: $printed $message"
  exit 1
}

# Drivers without a load (unread inputs, unused SRAM outputs, the clock
# tree's dummy loads) have no net in the SPEF; any other is a miss.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
  puts "FAIL partly annotated drivers: $annotation"
  exit 1
}
set unannotated 0
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "FAIL unannotated driver $name not found"
    exit 1
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "FAIL $name drives a load and has no parasitics"
    exit 1
  }
  incr unannotated
}
puts "drivers without parasitics, none with a load: $unannotated"

# ------------------------------------------------------------------------------
# Worst slacks
# ------------------------------------------------------------------------------

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set output [open $::env(RESULT) a]
puts $output [format "%-6s %-8s %9.3f %9.3f" $::env(MODE) $::env(CORNER) $setup $hold]
close $output

# ------------------------------------------------------------------------------
# Model arcs
# ------------------------------------------------------------------------------

# Every port with a constrained path must have an arc in the model
if {$::env(MODEL) ne ""} {
  read_liberty $::env(MODEL)
  set cell [get_lib_cells [file rootname [file tail $::env(MODEL)]]/ashcroft_mdu]
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] ne "NULL"} {
      dict set arcs [[$arc_set to] name] 1
    }
  }

  set bare {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $arcs $name] || [llength [get_clocks -quiet $name]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay min_max]
    } else {
      set paths [find_timing_paths -to $port -path_delay min_max]
    }
    if {[llength $paths]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    puts "FAIL ports with constrained paths and no arc in $::env(MODEL): $bare"
    exit 1
  }
  puts "model: [dict size $arcs] ports with arcs"
}
