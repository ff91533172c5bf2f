# ==============================================================================
# eco_vt_parse.tcl
# Slew report reading of the ECO, on good and bad text
# ==============================================================================

proc log_line {line} {
  puts $line
}
source [file join [file dirname [file normalize [info script]]] eco_vt.tcl]

set report {
max slew

Pin                                      Limit      Slew     Slack
------------------------------------------------------------------
_27465_/B                             320.0000  329.7941   -9.7941 (VIOLATED)
_28961_/A2                            320.0000  324.0123   -4.0123 (VIOLATED)
_27464_/Y                             320.0000  323.9780   -3.9780 (VIOLATED)
}

set pins [vt_slew_pins $report 3]
if {$pins ne {_27465_/B _28961_/A2 _27464_/Y}} {
  puts "FAIL good report read as '$pins'"
  exit 1
}
puts "PASS good report: $pins"

# A violator line in another layout must stop the reading.
set bad [string map {"-3.9780 (VIOLATED)" "-3.9780 VIOLATED"} $report]
if {![catch {vt_slew_pins $bad 3} message]} {
  puts "FAIL bad report read without an error"
  exit 1
}
puts "PASS bad report stopped: $message"
