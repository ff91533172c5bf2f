# ==============================================================================
# scan_insert.tcl
# Scan flop swap and clock gate test enables
# ==============================================================================

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

# Scan flop swap
# SDFHx1 has the pins of DFFHQNx1 plus SI and SE, so the flop is rebuilt
# under its own name. SI loops back to the flop's QN until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQNx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SI] connect [dict get $nets QN]
  [$flop findITerm SE] connect $scan_enable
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
puts "Scan swap: $swapped flops to SDFHx1, $joined inferred clock gates on scan_en"
puts "Non-scan flops: [llength $plain]"
foreach entry $plain {
  puts "  $entry"
}
