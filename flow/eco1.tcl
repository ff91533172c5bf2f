# ==============================================================================
# eco1.tcl
# Functional ECO netlist edit and incremental global route
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT) [file rootname $::env(ECO1_INPUT)].sdc

set block  [ord::get_db_block]
set db     [ord::get_db]
set output $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)
set report [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt w]
file delete -force $output [file rootname $output].sdc

proc log_line {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# Verilog names to database names
proc db_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc microns {dbu} {
  expr {$dbu / double([$::block getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------

set registers_new     {}
set registers_changed {}
set removals          {}
set cells             {}
set d_inputs          {}
set pin_inputs        {}
set net_sources       [dict create]
set file [open $::env(ECO1_CHANGES)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    register {
      lappend registers_[lindex $line 1] [lindex $line 3]
    }
    remove  { lappend removals [lindex $line 1] }
    cell    { lappend cells [lrange $line 1 end] }
    d_input { lappend d_inputs [lrange $line 1 end] }
    input   { lappend pin_inputs [lrange $line 1 end] }
    net     { dict set net_sources [lindex $line 1] [lrange $line 2 end] }
    default { utl::error FLW 970 "unknown line in the change list: $line" }
  }
}
close $file
log_line "Change list: [llength $cells] cells to add ([llength $registers_new] flops),\
  [llength $removals] to remove, [llength $registers_changed] registers with a new cone"

# ------------------------------------------------------------------------------
# Start of the edit
# ------------------------------------------------------------------------------

# Every existing cell is locked, so that legalization moves only the new ones.
remove_fillers
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
log_line "Existing cells locked: [dict size $statuses]"

# Connections before the edit, for the nets that lose their wires
set pins_before [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set pins_before [$iterm getName] [[$iterm getNet] getName]
    }
  }
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# New cells and nets
# ------------------------------------------------------------------------------

# Net of the logic side of an input port, behind its port buffer
proc port_logic_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 971 "no port net for $name"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# New logic cells and nets take the ECO's prefix (ECO_PREFIX, eco1 unless
# given), since another synthesis run reuses the same internal names.
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
proc new_name {name} {
  return "${::prefix}_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
}

set new_nets [dict create]
set missing  {}
proc resolve_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  set source [dict get $::net_sources $name]
  switch -- [lindex $source 0] {
    new {
      set net_name [new_name $name]
      if {[$::block findNet $net_name] ne "NULL"} {
        utl::error FLW 972 "net $net_name exists already"
      }
      set net [odb::dbNet_create $::block $net_name]
    }
    pin {
      set inst [$::block findInst [db_name [lindex $source 1]]]
      if {$inst eq "NULL" || [$inst findITerm [lindex $source 2]] eq "NULL" ||
          [[$inst findITerm [lindex $source 2]] getNet] eq "NULL"} {
        lappend ::missing "[lindex $source 1]/[lindex $source 2]"
        return NULL
      }
      set net [[$inst findITerm [lindex $source 2]] getNet]
    }
    port {
      set net [port_logic_net [lindex $source 1]]
    }
  }
  dict set ::new_nets $name $net
  return $net
}

set added {}
set new_flops {}
foreach entry $cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 973 "no master $master_name"
  }
  set flop [string match SDFH* $master_name]
  set inst_name [expr {$flop ? [db_name $name] : [new_name $name]}]
  if {[$block findInst $inst_name] ne "NULL"} {
    utl::error FLW 974 "cell $inst_name exists already"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach {pin net_name} $connections {
    set net [resolve_net $net_name]
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  lappend added $inst
  if {$flop} {
    lappend new_flops $inst
  }
}
if {[llength $missing]} {
  utl::error FLW 975 "pins of reused nets not in the database: [join [lsort -unique $missing] {, }]"
}

# New cones of the changed registers
set old_d_nets {}
foreach entry $d_inputs {
  lassign $entry register net_name
  set inst [$block findInst [db_name $register]]
  if {$inst eq "NULL"} {
    utl::error FLW 976 "no register $register in the database"
  }
  set d_pin [$inst findITerm D]
  lappend old_d_nets [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [resolve_net $net_name]
}

# New cones of changed macro inputs
foreach entry $pin_inputs {
  lassign $entry cell pin net_name
  set inst [$block findInst [db_name $cell]]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 1008 "no input $cell/$pin in the database"
  }
  set input_pin [$inst findITerm $pin]
  lappend old_d_nets [$input_pin getNet]
  $input_pin disconnect
  $input_pin connect [resolve_net $net_name]
}

# ------------------------------------------------------------------------------
# Scan enable and clock of the new flops
# ------------------------------------------------------------------------------

# The new flops join the clock leaf, the scan enable net and the scan chain
# of a neighbour flop (ECO_NEIGHBOUR). ECO 1's neighbour is the threshold
# flop: its leaf drives the fewest flops of the aclk register tree, and the
# leaf of u_registers.commit is left alone because the clk to aclk hold into
# commit has the smallest margin in the design.
set neighbour_name [expr {[info exists ::env(ECO_NEIGHBOUR)] ? $::env(ECO_NEIGHBOUR) :
                          {u_registers.threshold[11]$_SDFFE_PP1P_}}]
set neighbour [$block findInst [db_name $neighbour_name]]
if {$neighbour eq "NULL"} {
  set matches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "${neighbour_name}\$_*"]
  if {[llength $matches] != 1} {
    utl::error FLW 1009 "no single neighbour flop $neighbour_name"
  }
  set neighbour [$block findInst [lindex $matches 0]]
}
set leaf [[$neighbour findITerm CLK] getNet]
set leaf_before [expr {[llength [$leaf getITerms]] - 1}]
set scan_enable [[$neighbour findITerm SE] getNet]
foreach flop $new_flops {
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect $scan_enable
}
set leaf_driver ""
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_driver [[$iterm getInst] getName]
  }
}
log_line "Clock leaf [$leaf getName] ($leaf_driver): $leaf_before flops before,\
  [expr {[llength [$leaf getITerms]] - 1}] after"

# ------------------------------------------------------------------------------
# Removal of the old cones
# ------------------------------------------------------------------------------

# A logic cell whose outputs drive nothing is removed, and the cells that
# fed it are visited in turn. Flops, macros, clock cells and port buffers
# stay whatever they drive.
proc dead {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFF|ICG|fakeram|thermal_sensor|TAPCELL|DECAP)} $master] ||
      [string match clk* [$inst getName]] || [$inst isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set swept {}
set visit $old_d_nets
while {[llength $visit]} {
  set net [lindex $visit end]
  set visit [lrange $visit 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![dead $driver]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend swept [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach output_net $outputs {
    if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  lappend visit {*}$inputs
}

# Removed cells, for the frozen check's except list
set file [open $::env(RESULTS_DIR)/[file rootname $::env(ECO1_OUTPUT)]_removed.txt w]
foreach entry [lsort -index 0 $swept] {
  puts $file [join $entry " "]
}
close $file

set listed [dict create]
foreach name $removals {
  dict set listed [db_name $name] 1
}
set unlisted {}
foreach entry $swept {
  if {[dict exists $listed [lindex $entry 0]]} {
    dict unset listed [lindex $entry 0]
  } else {
    lappend unlisted $entry
  }
}
log_line "Cells removed: [llength $swept], [expr {[llength $swept] - [llength $unlisted]}] of them\
  on the change list"
foreach entry $unlisted {
  log_line "  not on the list: [lindex $entry 0] ([lindex $entry 1])"
}
foreach name [dict keys $listed] {
  set inst [$block findInst $name]
  log_line "  on the list, kept: $name[expr {$inst eq "NULL" ? " (not in the database)" : " (still drives a load)"}]"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, new
# cells counting once they have a place, and is then legalized with every
# existing cell locked. An input counts its net's driver and an output its
# loads, so that a reused net with loads all over the die (the aclk reset)
# does not pull a cell away.
proc pin_mean {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net eq $::leaf || $net eq $::scan_enable} {
      continue
    }
    set input [$iterm isInputSignal]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst] ||
          ($input && ![$other isOutputSignal]) || (!$input && ![$other isInputSignal])} {
        continue
      }
      set box [$other_inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set is_new [dict create]
foreach inst $added {
  dict set is_new $inst 1
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    dict set placed $inst 1
  }
}
set targets [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set mean [pin_mean $inst $placed]
    if {$mean ne ""} {
      dict set targets $inst $mean
    }
  }
  # A new cell stands at its target from here on, so that the next pass
  # reads it there rather than at the origin.
  dict for {inst target} $targets {
    lassign $target x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    dict set placed $inst 1
  }
}
set core [$block getCoreArea]
foreach inst $added {
  if {![dict exists $targets $inst]} {
    utl::error FLW 977 "new cell [$inst getName] connects to no placed pin"
  }
  lassign [dict get $targets $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# Distance of each new cell from the mean of its connected pins, as placed
set distances {}
set placed_all [dict create]
foreach inst [$block getInsts] {
  dict set placed_all $inst 1
}
foreach inst $added {
  lassign [pin_mean $inst $placed_all] x y
  lassign [$inst getLocation] cell_x cell_y
  set master [$inst getMaster]
  set dx [expr {$cell_x + [$master getWidth] / 2 - $x}]
  set dy [expr {$cell_y + [$master getHeight] / 2 - $y}]
  lappend distances [list [microns [expr {abs($dx) + abs($dy)}]] [$inst getName]]
}
set distances [lsort -real -decreasing -index 0 $distances]
set total 0.0
foreach entry $distances {
  set total [expr {$total + [lindex $entry 0]}]
}
log_line [format "New cells from the mean of their pins: max %.2f um (%s), mean %.2f um" \
  [lindex $distances 0 0] [lindex $distances 0 1] [expr {$total / [llength $distances]}]]

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------

# Scan flops fed from a net, through buffers and inverters
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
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

proc chain_length {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {[llength [set loads [scan_loads $net]]] == 1} {
    incr length
    set net [[[[lindex $loads 0] getInst] findITerm QN] getNet]
  }
  if {[llength $loads] > 1} {
    utl::error FLW 978 "scan chain $chain forks after $length flops"
  }
  return $length
}

# The aclk chain is chain 14, after the 14 clk chains, and the sensor_clk
# chain is chain 15.
set chain [expr {[info exists ::env(ECO_CHAIN)] ? $::env(ECO_CHAIN) : 14}]
set length_before [chain_length $chain]

# The new flops go in after the neighbour, nearest first. Each flop inverts,
# so an odd count of them turns the chain's polarity over.
set next_si [scan_loads [[$neighbour findITerm QN] getNet]]
if {[llength $next_si] != 1} {
  utl::error FLW 979 "[$neighbour getName] does not feed exactly one scan input"
}
set next_si [lindex $next_si 0]
set shift_net [$next_si getNet]
set order {}
set left $new_flops
lassign [$neighbour getLocation] x y
while {[llength $left]} {
  set best ""
  foreach flop $left {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  lassign [$best getLocation] x y
}
$next_si disconnect
set previous $shift_net
foreach flop $order {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
$next_si connect $previous
set length_after [chain_length $chain]
log_line "Scan chain $chain: $length_before flops before, $length_after after,\
  new flops after [$neighbour getName] and ahead of [[$next_si getInst] getName]"

# ------------------------------------------------------------------------------
# Supplies and incremental global route
# ------------------------------------------------------------------------------

global_connect

# Nets whose pins changed lose their wires, and the global router routes them
# again. A new cell's nets count as changed.
set touched [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
      continue
    }
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set old_name [expr {[dict exists $pins_before [$iterm getName]] ? [dict get $pins_before [$iterm getName]] : ""}]
    if {$net_name ne $old_name} {
      foreach name [list $net_name $old_name] {
        if {$name ne ""} {
          dict set touched $name 1
        }
      }
    }
    dict unset pins_before [$iterm getName]
  }
}
# Pins of the removed cells
dict for {pin name} $pins_before {
  dict set touched $name 1
}
set destroyed {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend destroyed $name
  }
}
log_line "Nets touched: [dict size $touched], wires destroyed on [llength $destroyed]"
foreach name $destroyed {
  set net [$block findNet $name]
  puts $report [format "  wire destroyed: %-48s %4d pins" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
}
set file [open $::env(RESULTS_DIR)/[file rootname $::env(ECO1_OUTPUT)]_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

global_route -end_incremental -allow_congestion -verbose

# Nets with pins and neither wires nor guides
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    incr unrouted
  }
}
log_line "Signal nets without wires or guides: $unrouted"

set partial [file rootname $output]_partial
write_db $partial.odb
write_sdc -no_timestamp $partial.sdc
file rename -force $partial.sdc [file rootname $output].sdc
file rename -force $partial.odb $output
log_line "Written: $::env(ECO1_OUTPUT)"
close $report
