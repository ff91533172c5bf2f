# ==============================================================================
# post_cts.tcl
# aclk balanced to clk, constraints read again with the tree built, then
# setup and hold repair
# ==============================================================================

# With the tree built, the port budgets count from the clocks' mean arrival
# at the registers (at_mean_arrival gives a reference pin), so the flow's SDC
# is read again before timing is repaired.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
log_cmd estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Latencies and clock branches
# ------------------------------------------------------------------------------

proc register_latencies {clock_name} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ||
        [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend found $iterm $arrival
    }
  }
  if {![llength $found]} {
    utl::error FLW 971 "no registers found on $clock_name"
  }
  return $found
}

proc mean_register_latency {clock_name} {
  set sum 0.0
  set count 0
  foreach {iterm arrival} [register_latencies $clock_name] {
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# The clock gate nearest the root above a net, else the register tree's top
# buffer
proc clock_branch {net} {
  if {[dict exists $::branch_of_net $net]} {
    return [dict get $::branch_of_net $net]
  }
  set branch ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [clock_input $inst]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set branch [clock_branch [$input getNet]]
    }
    if {$branch eq "" && ([string match ICG* [[$inst getMaster] getName]] ||
                          [string match clkbuf_regs_* [$inst getName]])} {
      set branch $inst
    }
  }
  dict set ::branch_of_net $net $branch
  return $branch
}

set block         [ord::get_db_block]
set dbu           [$block getDbUnitsPerMicron]
set clock_buffer  [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

proc place_at {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ------------------------------------------------------------------------------
# clk branches balanced to clk's mean
# ------------------------------------------------------------------------------

# The tree builder balances each clock gate's branch by its own estimate,
# before legalization; measured here, branch means lie 40 ps either side of
# clk's mean. An early branch gets a BUFx24 at its clock input. A late one
# skips one of the tree builder's delay buffers (delaybuf_*) in front of it,
# and a late branch without one stays as it is. A step is about 27 ps, so a
# branch moves only when it is 16 ps off, and never back, which would only
# trade one side for the other.
set threshold 16.0
set direction [dict create]
set delayed   0
set advanced  0
for {set round 0} {$round < 4} {incr round} {
  set ::branch_of_net {}
  array unset branch_sum
  array unset branch_count
  set sum 0.0
  set count 0
  foreach {iterm arrival} [register_latencies clk] {
    set branch [clock_branch [$iterm getNet]]
    if {![info exists branch_sum($branch)]} {
      set branch_sum($branch) 0.0
      set branch_count($branch) 0
    }
    set branch_sum($branch) [expr {$branch_sum($branch) + $arrival}]
    incr branch_count($branch)
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set target [expr {$sum / $count}]
  set moved 0
  # Branches go by instance name, since the array's order follows the
  # database handles and changes from run to run.
  set branches [lsearch -all -inline -not -exact [array names branch_sum] ""]
  foreach branch [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $branches] {
    set offset [expr {$branch_sum($branch) / $branch_count($branch) - $target}]
    set pin [clock_input $branch]
    set way [expr {[dict exists $direction $branch] ? [dict get $direction $branch] : 0}]
    if {$offset < -$threshold && $way >= 0} {
      dict set direction $branch 1
      set buffer [odb::dbInst_create $block $clock_buffer "clk_branch_delay_$delayed"]
      set net [clock_net "clk_branch_delay_net_$delayed"]
      [$buffer findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $net
      [$buffer findITerm Y] connect $net
      place_at $buffer $pin
      utl::info FLW 980 [format "%s %.1f ps early: delay buffer added" [$branch getName] [expr {-$offset}]]
      incr delayed
      incr moved
    } elseif {$offset > $threshold && $way <= 0} {
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} continue
      dict set direction $branch -1
      set upstream [$driver getInst]
      set skipped [$pin getNet]
      $pin disconnect
      $pin connect [[$upstream findITerm A] getNet]
      set name [$upstream getName]
      if {[llength [$skipped getITerms]] == 1} {
        odb::dbInst_destroy $upstream
        odb::dbNet_destroy $skipped
      }
      utl::info FLW 980 [format "%s %.1f ps late: %s skipped" [$branch getName] $offset $name]
      incr advanced
      incr moved
    }
  }
  utl::info FLW 975 [format "clk branches, round %d: mean register latency %.1f ps, %d moved" \
    $round $target $moved]
  if {!$moved} break
  global_connect
  estimate_parasitics -placement
}
utl::info FLW 976 "clk branches balanced: $delayed delay buffers added, $advanced delay buffers skipped"

# ------------------------------------------------------------------------------
# SRAM tiers on the register tree
# ------------------------------------------------------------------------------

# Each tier of SRAMs is fed from a tap on the register tree's root, through a
# spur to a tier buffer and then one buffer at each SRAM clock pin. A tier
# buffer that drove a row of pins itself gave the far pin 342 ps of slew, and
# hold at that SRAM failed by 155 ps at the fast corner.
proc distance {iterm other} {
  lassign [$iterm getAvgXY] found x y
  lassign [$other getAvgXY] found other_x other_y
  expr {abs($x - $other_x) + abs($y - $other_y)}
}

proc net_arrival {net} {
  get_property [sta::find_pin "[[[$net getFirstOutput] getInst] getName]/Y"] arrival_max_rise
}

proc mean_sram_arrival {pins} {
  set sum 0.0
  foreach iterm $pins {
    set pin [sta::find_pin "[[$iterm getInst] getName]/clk"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Tap points
# The delay line at the root comes first, then register tree nets near its
# top buffer.
set tap_nets {}
set net [[[$block findInst clkbuf_regs_0_clk] findITerm A] getNet]
while {[$net getFirstOutput] ne "NULL" &&
       [regexp {^(delaybuf_|clk_branch_delay_)} [[[$net getFirstOutput] getInst] getName]]} {
  lappend tap_nets $net
  set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
}
if {![llength $tap_nets]} {
  utl::error FLW 977 "no delay line at the root of the clk register tree"
}
set start [lindex $tap_nets 0]
set top   [[$block findInst clkbuf_regs_0_clk] findITerm Y]
set reach [expr {40 * $dbu}]
set queue [list [$top getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [distance $top [$net getFirstOutput]] > $reach} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  set masters [lmap inst $loads { [$inst getMaster] getName }]
  if {![llength $loads] || [lsearch -not -glob $masters BUF*] >= 0} continue
  lappend tap_nets $net
  foreach inst $loads {
    lappend queue [[$inst findITerm Y] getNet]
  }
}

# Tiers by side and pin row
set die [$block getDieArea]
array unset tier_pins
foreach iterm $::sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set side [expr {$x < [$die xCenter] ? "west" : "east"}]
  lappend tier_pins(${side}_y[expr {10 * round($y / (10.0 * $dbu))}]) $iterm
}

# Tier, pin and tap buffers
set taps {}
foreach tier [lsort [array names tier_pins]] {
  set pins   $tier_pins($tier)
  set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_$tier"]
  set net    [clock_net "sram_clock_${tier}_net"]
  set sum_x  0
  set sum_y  0
  set index  0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    set leaf     [odb::dbInst_create $block $clock_buffer "sram_clock_${tier}_$index"]
    set leaf_net [clock_net "sram_clock_${tier}_net_$index"]
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    place_at $leaf $iterm
    incr index
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  set tap  [odb::dbInst_create $block $clock_buffer "sram_clock_${tier}_tap"]
  set spur [clock_net "sram_clock_${tier}_spur"]
  [$tap findITerm A] connect $start
  [$tap findITerm Y] connect $spur
  [$buffer findITerm A] connect $spur
  place_at $tap [$start getFirstOutput]
  lappend taps $tier $tap $pins
}
global_connect
estimate_parasitics -placement
log_cmd repair_clock_nets
estimate_parasitics -placement

# The tap moves until the tier's mean clock arrival is nearest 25 ps before
# clk's mean register latency. The lead is for the SRAMs' 50 ps hold time
# against window loader registers that reach wd_in through one inverter. It
# takes that much of the writes' setup slack (80 ps before repair) and gives
# it to the reads.
set sram_lead 25.0
for {set round 0} {$round < 4} {incr round} {
  set target [expr {[mean_register_latency clk] - $sram_lead}]
  set moved  0
  foreach {tier tap pins} $taps {
    set input [$tap findITerm A]
    set lag   [expr {[mean_sram_arrival $pins] - [net_arrival [$input getNet]]}]
    set best  [$input getNet]
    foreach net $tap_nets {
      if {abs([net_arrival $net] + $lag - $target) < abs([net_arrival $best] + $lag - $target)} {
        set best $net
      }
    }
    if {$best ne [$input getNet]} {
      $input disconnect
      $input connect $best
      place_at $tap [$best getFirstOutput]
      incr moved
    }
  }
  if {!$moved} break
  estimate_parasitics -placement
}
set target [mean_register_latency clk]
foreach {tier tap pins} $taps {
  utl::info FLW 978 [format "SRAM tier %s, %d macros: clock arrival %.1f ps, mean register latency %.1f ps" \
    $tier [llength $pins] [mean_sram_arrival $pins] $target]
}
foreach iterm $::sram_clock_pins {
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 979 "[[$iterm getInst] getName]/clk is left without a clock"
  }
}

# ------------------------------------------------------------------------------
# Registers far from their leaf buffer
# ------------------------------------------------------------------------------

# A port register held at its pin can be the only sink of its branch for
# 90 um, and the tree builder joins it to the nearest cluster's leaf. The
# long leaf wire gave u_decision.res_valid 64 ps of clock slew at TT. Such a
# register gets a buffer of its own beside it, fed from the leaf buffer's
# input, so that its latency stays near the leaf's other registers.
set far_reach  [expr {60 * $dbu}]
set far_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set far_index  0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {![string match clkbuf_leaf_* [$driver getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} continue
    set reach [distance $iterm [$net getFirstOutput]]
    if {$reach <= $far_reach} continue
    set buffer [odb::dbInst_create $block $far_buffer "clk_far_sink_$far_index"]
    set far_net [clock_net "clk_far_sink_net_$far_index"]
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $far_net
    [$buffer findITerm Y] connect $far_net
    place_at $buffer $iterm
    utl::info FLW 981 [format "%s %.1f um from %s: own clock buffer" [[$iterm getInst] getName] \
      [expr {$reach / double($dbu)}] [$driver getName]]
    incr far_index
  }
}
utl::info FLW 982 "registers far from their leaf buffer: $far_index given a buffer of their own"
global_connect
log_cmd detailed_placement
log_cmd estimate_parasitics -placement

# ------------------------------------------------------------------------------
# aclk balanced to clk
# ------------------------------------------------------------------------------

# aclk and clk are synchronous and exchange data on coincident edges, but
# the tree builder balances each clock on its own, and the clk tree is the
# deeper one (its clock gates and SRAMs). Buffers at the aclk port delay
# the whole aclk tree until its mean latency at the registers reaches
# clk's, so that paths between them see the ports' 10 ps and the trees'
# own skew only.
set balance    [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set aclk_port  [$block findBTerm aclk]
set pin_box    [[lindex [$aclk_port getBPins] 0] getBBox]
set target     [mean_register_latency clk]
set latency    [mean_register_latency aclk]
set step       0.0
set added      0
while {$latency + $step / 2 < $target && $added < 64} {
  # The new buffer drives what the port drove
  set port_net [$aclk_port getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block $balance "aclk_balance_$added"]
  set net [odb::dbNet_create $block "aclk_balance_net_$added"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {[$pin_box xMin] + round((2 + 3 * ($added % 8)) * $dbu)}] \
    [expr {[$pin_box yMin] + round((2 + 1.08 * ($added / 8)) * $dbu)}]
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  set previous $latency
  set latency [mean_register_latency aclk]
  set step [expr {$latency - $previous}]
  incr added
}
utl::info FLW 972 [format "aclk balanced to clk: %d buffers, mean register latency %.1f ps against %.1f ps" \
  $added $latency $target]
log_cmd detailed_placement
log_cmd estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper
log_cmd detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement

# Timing with the tree, both corners
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------------------
# Input hold margin for global route
# ------------------------------------------------------------------------------

# The clk inputs' budgets count from the register that at_mean_arrival picked
# when the constraints were read above, and the flow keeps that register to
# the end, while sign-off picks the one nearest the mean on the routed wires.
# At global route the kept register's clock came 8.9 ps after the mean at FF,
# so the flow read these inputs' hold 8.9 ps better than sign-off does. Their
# hold input delay is lowered by GRT_INPUT_HOLD_MARGIN in the constraints that
# this stage writes, after its own repair, so that only global route repairs
# to it. The sign-off constraints keep the interfaces' -min of 0.
set references [array names ::clock_arrival::chosen clk,*]
if {[llength $references] != 1} {
  utl::error FLW 983 "expected one clk reference register, found [llength $references]"
}
set reference $::clock_arrival::chosen([lindex $references 0])
set clk_inputs [get_ports -filter "direction == input" {ref_* cur_* col_* res_*}]
for {set chain 0} {$chain <= 13} {incr chain} {
  lappend clk_inputs {*}[get_ports "scan_in\[$chain\]"]
}
set_input_delay -clock clk -reference_pin $reference -min [expr {-$::env(GRT_INPUT_HOLD_MARGIN)}] $clk_inputs
utl::info FLW 984 [format "%d clk inputs from %s: hold input delay %s ps for global route" \
  [llength $clk_inputs] [get_full_name $reference] [expr {-$::env(GRT_INPUT_HOLD_MARGIN)}]]
