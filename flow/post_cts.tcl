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
# aclk balanced to clk
# ------------------------------------------------------------------------------

# aclk and clk are synchronous and exchange data on coincident edges, but
# the tree builder balances each clock on its own, and the clk tree is the
# deeper one (its clock gates and SRAMs). Buffers at the aclk port delay
# the whole aclk tree until its mean latency at the registers reaches
# clk's, so that paths between them see the ports' 10 ps and the trees'
# own skew only.
proc mean_register_latency {clock_name} {
  set sum 0.0
  set count 0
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
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 971 "no registers found on $clock_name"
  }
  return [expr {$sum / $count}]
}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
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
