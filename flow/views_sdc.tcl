# ==============================================================================
# views_sdc.tcl
# Delivered constraints of one mode at one corner
# ==============================================================================

foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# The port budgets count from the register nearest the mean clock arrival,
# which at_mean_arrival of the sign-off kit finds on the routed tree at the
# session's one corner. Written out, they name that register's clock pin.
set ::clock_tree_built 1
source $::env(MODE_SDC)

# ------------------------------------------------------------------------------
# Delivered SDC
# ------------------------------------------------------------------------------

# Values stay in the units of the kit's Liberty (ps, fF), which the reader
# takes for an SDC. set_units only states them, and a timer on other units
# warns on it.
set written $::env(OUT).written
write_sdc -no_timestamp -digits 3 $written
set input [open $written]
set body  [read $input]
close $input
file delete $written

# The writer gives the derates of library cells in the order of a hash
# table, which two sessions on one database need not share. They go out
# sorted, in the places that the writer gave them, so that equal databases
# give equal files.
set lines [split $body \n]
set places {}
set derates {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[string match "set_timing_derate *\\\[get_lib_cells *" [lindex $lines $index]]} {
    lappend places $index
    lappend derates [lindex $lines $index]
  }
}
foreach index $places line [lsort $derates] {
  lset lines $index $line
}
set body [join $lines \n]

set output [open $::env(OUT) w]
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $body
close $output

# ------------------------------------------------------------------------------
# Constraints of the timing model
# ------------------------------------------------------------------------------

# The model is written without the port drivers, which write_timing_model
# would count into every arc.
set output [open $::env(MODEL_OUT) w]
foreach line [split [string trimright $body \n] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $output $line
  }
}
close $output
