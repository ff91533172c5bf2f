# ==============================================================================
# clock_rc.tcl
# Global-route parasitics with the clock nets' wire capacitance calibrated
# ==============================================================================

# The platform's layer values were fitted to signal nets. On two whole runs
# of this block the extracted wire capacitance of the clock nets was 76% of
# the global-route estimate (973 and 996 clock nets), against 91% for the
# signal nets, and the routed clock reached the registers 5 to 49 ps earlier
# at FF than global route had timed it, by amounts that differ from register
# to register. estimate_calibrated_parasitics estimates the clock nets with
# their layers' capacitance scaled by the ratios below (extracted against
# estimated wire capacitance of the clock nets whose guides lie mostly on
# that layer), the other nets with the platform's values, and gives the timer
# the two merged, one SPEF a corner. Repair then estimates new and changed
# nets with the platform's values, as before.
namespace eval clock_rc {
  variable cap_scale
  array set cap_scale {
    clock,M2 0.77 clock,M3 0.80 clock,M4 0.77 clock,M5 0.67 clock,M6 0.82 clock,M7 0.82
    signal,M2 0.77 signal,M3 0.92 signal,M4 0.93 signal,M5 0.99 signal,M6 0.96 signal,M7 1.18
  }
  variable script_dir [file dirname [file normalize [info script]]]
}

proc clock_rc::nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The platform's layer values, with the capacitance of each layer scaled
# for the class of nets (clock or signal)
proc clock_rc::layer_rc {class} {
  variable cap_scale
  source $::env(PLATFORM_DIR)/setRC.tcl
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  set done {}
  foreach {line layer resistance capacitance} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $text] {
    if {[info exists cap_scale($class,$layer)]} {
      set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $cap_scale($class,$layer)}]
      lappend done $layer
    }
  }
  if {[llength $done] != [llength [array names cap_scale $class,*]]} {
    utl::error FLW 985 "$class capacitance scaled on layers {$done}, not on all of {[array names cap_scale $class,*]}"
  }
}

proc estimate_calibrated_parasitics {} {
  set dir $::env(OBJECTS_DIR)/clock_rc
  file mkdir $dir
  set names [clock_rc::nets]
  set list [open $dir/clock_nets.txt w]
  puts $list [join $names \n]
  close $list
  clock_rc::layer_rc clock
  estimate_parasitics -global_routing -spef_file $dir/clock.spef
  clock_rc::layer_rc signal
  estimate_parasitics -global_routing -spef_file $dir/base.spef
  # With several corners the estimate writes a file for each
  set corners [sta::scenes]
  foreach corner $corners {
    set suffix [expr {[llength $corners] > 1 ? "_$corner" : ""}]
    set merged $dir/merged$suffix.spef
    puts [exec python3 $clock_rc::script_dir/spef_merge.py $dir/base$suffix.spef \
            $dir/clock$suffix.spef $dir/clock_nets.txt $merged]
    read_spef -corner $corner $merged
  }
  utl::info FLW 986 "[llength $names] clock nets timed with calibrated wire capacitance"
}
