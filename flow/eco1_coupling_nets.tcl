# ==============================================================================
# eco1_coupling_nets.tcl
# Names of the nets with a non-default rule
# ==============================================================================

read_db $::env(ODB)
set out [open $::env(OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts $out [$net getName]
    incr count
  }
}
close $out
if {$count == 0} {
  utl::error FLW 1007 "no net with a non-default rule"
}
puts "nets with a non-default rule: $count"
