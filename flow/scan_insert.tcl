# ==============================================================================
# scan_insert.tcl
# Scan enables of the scan flops and clock gates
# ==============================================================================

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan enables
# Synthesis swapped each flop that has a scan twin for SDFHx1 under its own
# name, with SE tied low and SI on the flop's own QN. SE joins scan_en here;
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $scan_enable
  incr swapped
}

# Inferred clock gates
# Yosys tied their SE low. The gates from the RTL (u_icg) keep theirs.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_icg [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $scan_enable
  incr joined
}

# Ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm H]
  if {$output eq "NULL"} {
    set output [$inst findITerm L]
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Flops that stay without a twin
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "Scan enables: $swapped SDFHx1 flops and $joined inferred clock gates on scan_en"
puts "Non-scan flops: [llength $plain]"
foreach entry $plain {
  puts "  $entry"
}
