# ==============================================================================
# scan_netlist.tcl
# Netlist of the placed design and the length of each scan chain
# ==============================================================================

# Writes the netlist without taps, fill and decap cells to OUT_V, and to OUT_LENGTHS
# one line per chain, 0 to 15, with the number of scan flops between
# scan_in[k] and scan_out[k], traced through buffers and inverters.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
# Taps, fill and decap cells have no signal pins and no simulation model.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(OUT_V)

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $loads
}

set out [open $::env(OUT_LENGTHS) w]
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$chain\] is not connected"
  }
  set net [$port getNet]
  set length 0
  while {[llength [set loads [scan_loads $net]]] == 1} {
    incr length
    set net [[lindex $loads 0] findITerm QN]
    set net [$net getNet]
    if {$length > 100000} {
      error "chain $chain loops"
    }
  }
  if {[llength $loads] > 1} {
    error "chain $chain forks after $length flops"
  }
  puts $out [format "%x" $length]
}
close $out
