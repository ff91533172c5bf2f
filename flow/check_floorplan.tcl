# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==============================================================================

set failures 0

proc result {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Each check runs on its own, so that one that cannot read its data fails
# alone and the others still report.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not be checked: $message"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "FAIL read_db              $message"
  exit 1
}
set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set sensor [[$block findInst u_thermal_sensor] getBBox]
set sensor_x [um [expr {([$sensor xMin] + [$sensor xMax]) / 2.0}]]
set sensor_y [um [expr {([$sensor yMin] + [$sensor yMax]) / 2.0}]]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

check start_utilization {
  set stat [open $::env(SYNTH_STAT)]
  set text [read $stat]
  close $stat
  if {![regexp {Chip area for module '\\ashcroft_mdu': ([0-9.]+)} $text -> area]} {
    error "no chip area in $::env(SYNTH_STAT)"
  }
  set core [$block getCoreArea]
  set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  result start_utilization [expr {abs($utilization - $::env(START_UTILIZATION)) <= 0.01}] \
    [format "%.2f %% of the core from %.0f um2 synthesized (target %.0f %%)" \
      [expr {100 * $utilization}] $area [expr {100 * $::env(START_UTILIZATION)}]]
}

check aspect_ratio {
  set core [$block getCoreArea]
  set aspect [expr {$width / $height}]
  set gap [um [tcl::mathfunc::max [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]]
  result aspect_ratio [expr {abs($aspect - $::env(DIE_ASPECT)) <= 0.02 && $gap <= 1.0}] \
    [format "die %.3f x %.3f um, %.3f:1 (target %.2f), core %.3f um inside" $width $height $aspect $::env(DIE_ASPECT) $gap]
}

# Chip assembly abuts blocks on their outline. Supply wires, block pins and
# every shape of a placed cell or macro near the edge must lie inside the die.
# Signal wires are judged at sign-off.
check outline {
  set outside [dict create supply {} pin {} cell {}]
  set count 0
  proc outside_die {rect die} {
    return [expr {[$rect xMin] < [$die xMin] || [$rect yMin] < [$die yMin] ||
                  [$rect xMax] > [$die xMax] || [$rect yMax] > [$die yMax]}]
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        if {[outside_die $box $die]} {
          dict lappend outside supply "[plain [$net getName]] [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr count
        if {[outside_die $box $die]} {
          dict lappend outside pin [plain [$bterm getName]]
        }
      }
    }
  }
  set near [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      continue
    }
    if {[$box xMin] > [$die xMin] + $near && [$box yMin] > [$die yMin] + $near &&
        [$box xMax] < [$die xMax] - $near && [$box yMax] < [$die yMax] - $near} {
      continue
    }
    set master [$inst getMaster]
    set master_width  [$master getWidth]
    set master_height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "[plain [$inst getName]] turned $orient"
    }
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    set shapes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    lappend shapes {*}[$master getObstructions]
    foreach shape $shapes {
      set x_low  [expr {$flip_x ? $master_width - [$shape xMax] : [$shape xMin]}]
      set x_high [expr {$flip_x ? $master_width - [$shape xMin] : [$shape xMax]}]
      set y_low  [expr {$flip_y ? $master_height - [$shape yMax] : [$shape yMin]}]
      set y_high [expr {$flip_y ? $master_height - [$shape yMin] : [$shape yMax]}]
      set rect [odb::Rect]
      $rect init [expr {[$box xMin] + $x_low}] [expr {[$box yMin] + $y_low}] \
        [expr {[$box xMin] + $x_high}] [expr {[$box yMin] + $y_high}]
      incr count
      if {[outside_die $rect $die]} {
        dict lappend outside cell "[plain [$inst getName]] ([$master getName])"
        break
      }
    }
    incr count
    if {[outside_die $box $die]} {
      dict lappend outside cell "[plain [$inst getName]] outline"
    }
  }
  set supply [dict get $outside supply]
  set pins   [dict get $outside pin]
  set edge   [dict get $outside cell]
  result outline [expr {[llength $supply] + [llength $pins] + [llength $edge] == 0 && $count > 0}] \
    [format "of %d shapes, %d supply shapes, %d pin shapes and %d cells leave the die %s" $count \
      [llength $supply] [llength $pins] [llength $edge] \
      [concat [lrange [lsort -unique $supply] 0 2] [lrange $pins 0 1] [lrange $edge 0 1]]]
}

# ------------------------------------------------------------------------------
# Sensor and SAD array
# ------------------------------------------------------------------------------

check sensor_position {
  lassign $::env(SENSOR_CENTRE) share_x share_y
  set error_x [expr {$sensor_x - $share_x * $width}]
  set error_y [expr {$sensor_y - $share_y * $height}]
  result sensor_position [expr {abs($error_x) <= 0.5 && abs($error_y) <= 0.5}] \
    [format "centre (%.2f, %.2f) um, %.2f and %.2f um from %.0f %% and %.0f %% of the die" \
      $sensor_x $sensor_y $error_x $error_y [expr {100 * $share_x}] [expr {100 * $share_y}]]
}

check sensor_halo {
  set halo [expr {round($::env(SENSOR_HALO) * [$block getDbUnitsPerMicron])}]
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMax] > [$sensor xMin] - $halo && [$box xMin] < [$sensor xMax] + $halo &&
        [$box yMax] > [$sensor yMin] - $halo && [$box yMin] < [$sensor yMax] + $halo} {
      lappend intruders [plain [$inst getName]]
    }
  }
  result sensor_halo [expr {[llength $intruders] == 0}] \
    "[llength $intruders] standard cells within $::env(SENSOR_HALO) um of the sensor [lrange $intruders 0 4]"
}

check sad_centroid {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    if {[string match u_sad_array.* [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no u_sad_array cells"
  }
  set centre_x [um [expr {$sum_x / $count}]]
  set centre_y [um [expr {$sum_y / $count}]]
  set distance [expr {hypot($centre_x - $sensor_x, $centre_y - $sensor_y)}]
  result sad_centroid [expr {$distance <= 25.0}] \
    [format "%d cells, centroid (%.1f, %.1f) um, %.1f um from the sensor centre (at most 25)" \
      $count $centre_x $centre_y $distance]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

check macro_keepouts {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set problems {}
  foreach macro $macros {
    set box [$macro getBBox]
    set name [plain [$macro getName]]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "$name outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$macro getPlacementStatus] ni {LOCKED FIRM}} {
      lappend problems "$name off the grid or not fixed"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $macro && [$next xMax] > [$box xMin] && [$next xMin] < [$box xMax] &&
          [$next yMax] > [$box yMin] && [$next yMin] < [$box yMax]} {
        lappend problems "$name overlaps [plain [$other getName]]"
      }
    }
  }
  set overlapping 0
  foreach inst $cells {
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
          [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        incr overlapping
        break
      }
    }
  }
  if {$overlapping} {
    lappend problems "$overlapping standard cells over macros"
  }
  result macro_keepouts [expr {[llength $problems] == 0}] \
    "[llength $macros] macros inside the die, fixed, apart and clear of cells [lrange $problems 0 5]"
}

# The tiers stand on the first M4 track grid point inside the core, less
# than 1 um from the die edges.
check macro_orientation {
  set problems {}
  set checked 0
  set edge [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  foreach macro $macros {
    set name [plain [$macro getName]]
    set box  [$macro getBBox]
    set south [expr {[$box yMin] - [$die yMin] < $edge}]
    set north [expr {[$die yMax] - [$box yMax] < $edge}]
    if {[regexp {^ref_field\[(\d)\]\.ref_bank\[(\d)\]\.u_sram\.u_macro$} $name -> field bank]} {
      set want [expr {$bank < 2 ? "MY" : "R0"}]
      set tier [expr {$bank % 2 == 0 ? $south : $north}]
      set zone [expr {$bank < 2 ? [$box xMin] < [$die xMax] / 2 : [$box xMin] > [$die xMax] / 2}]
    } elseif {[regexp {^ctu_buffer\[(\d)\]\.u_sram\.u_macro$} $name -> page]} {
      set want MY
      set tier [expr {$page == 0 ? $south : $north}]
      set zone [expr {[$box xMax] < [$die xMax] / 2}]
    } else {
      set want R0
      set tier 1
      set zone 1
    }
    if {[$macro getOrient] ne $want || !$tier || !$zone} {
      lappend problems "$name [$macro getOrient] (want $want, tier $tier, zone $zone)"
    }
    incr checked
  }
  foreach side {west east} field_bank {{0 0} {3 2}} {
    set inst [$block findInst "ref_field\\\[[lindex $field_bank 0]\\\].ref_bank\\\[[lindex $field_bank 1]\\\].u_sram.u_macro"]
    set box [$inst getBBox]
    if {($side eq "west" && [$box xMin] - [$die xMin] >= $edge) || ($side eq "east" && [$die xMax] - [$box xMax] >= $edge)} {
      lappend problems "$side zone not at the die edge"
    }
  }
  result macro_orientation [expr {[llength $problems] == 0 && $checked == 20}] \
    "$checked macros by zone and tier, west MY, east R0 [lrange $problems 0 3]"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

check pin_sides {
  set sides {
    left   {ref_* cur_*}
    right  {res_*}
    top    {col_* thermal_alert}
    bottom {s_axi_* clk aclk sensor_clk rst_n aresetn scan_* test_mode}
  }
  set problems {}
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain [$bterm getName]]
    set expected ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $side
        }
      }
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
      lappend problems "$name unplaced"
      continue
    }
    set pin [$bpin getBBox]
    set x [expr {[$pin xMin] == [$die xMin] ? [$die xMin] : [$pin xMax] == [$die xMax] ? [$die xMax] : [$pin xMin]}]
    set y [expr {[$pin yMin] == [$die yMin] ? [$die yMin] : [$pin yMax] == [$die yMax] ? [$die yMax] : [$pin yMin]}]
    set side [expr {$x == [$die xMin] ? "left" : $x == [$die xMax] ? "right" :
                    $y == [$die yMin] ? "bottom" : $y == [$die yMax] ? "top" : "inside"}]
    if {$side ne $expected} {
      lappend problems "$name on $side, not $expected"
    }
    incr checked
  }
  result pin_sides [expr {[llength $problems] == 0 && $checked > 0}] \
    "$checked signal pins on the side of their interface [lrange $problems 0 5]"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

check scan_flops {
  set scan 0
  set synchronizers 0
  set plain_flops {}
  set unchained 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan
      if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        incr unchained
      }
    } elseif {[string match DFFASRHQN* $master] &&
               [regexp {(^|\.)u_(reset_[a-z]+|sensor_reset|release_reset)\.release_n} [plain [$inst getName]]]} {
      incr synchronizers
    } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master]} {
      lappend plain_flops "[plain [$inst getName]] ($master)"
    }
  }
  result scan_flops [expr {[llength $plain_flops] == 0 && $scan > 0}] \
    "$scan scan flops, $synchronizers reset synchronizer flops without twin, [llength $plain_flops] other flops without twin, $unchained not yet on a chain [lrange $plain_flops 0 3]"
}

# Clock port behind a clock pin, through clock gates and single-input cells
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs on a net, through buffers and inverters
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

# Whether a net reaches a block port, through buffers and inverters
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[plain [$bterm getName]] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

check scan_chains {
  set want {clk 14 aclk 1 sensor_clk 1}
  set found [dict create clk 0 aclk 0 sensor_clk 0]
  set problems {}
  set chained 0
  set total 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr total
    }
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] missing"
      continue
    }
    set net [$port getNet]
    set domains {}
    set length 0
    set last ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} {
        break
      }
      if {[llength $loads] > 1} {
        lappend problems "chain $chain forks after $length flops"
        break
      }
      set last [lindex $loads 0]
      set domain [clock_port [$last findITerm CLK]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
      incr length
      set net [[$last findITerm QN] getNet]
      if {$length > $total} {
        lappend problems "chain $chain loops"
        break
      }
    }
    incr chained $length
    if {$length == 0} {
      lappend problems "chain $chain empty"
      continue
    }
    if {[llength $domains] != 1 || ![dict exists $found [lindex $domains 0]]} {
      lappend problems "chain $chain in clocks {$domains}"
      continue
    }
    dict incr found [lindex $domains 0]
    if {![reaches_port $net "scan_out\[$chain\]"]} {
      lappend problems "chain $chain does not end at scan_out\[$chain\]"
    }
    if {[regexp {stages\\?\[0\\?\]} [$last getName]]} {
      lappend problems "chain $chain ends on synchronizer stage [plain [$last getName]]"
    }
  }
  dict for {domain count} $want {
    if {[dict get $found $domain] != $count} {
      lappend problems "[dict get $found $domain] chains in $domain, not $count"
    }
  }
  if {$chained != $total} {
    lappend problems "[expr {$total - $chained}] scan flops on no chain"
  }
  result scan_chains [expr {[llength $problems] == 0}] \
    "$chained of $total scan flops on 16 chains ([join [lmap {d c} $found {list $d $c}] {, }]) [lrange $problems 0 5]"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

check routing_layers {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set problems {}
  if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        if {(!$supply && $level > $top) || ($supply && [[$box getTechLayer] getName] ne "M9")} {
          lappend problems "[plain [$bterm getName]] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        lappend problems "[plain [$net getName]] wired on [$layer getName]"
        break
      }
    }
  }
  result routing_layers [expr {[llength $problems] == 0}] \
    "signals up to $::env(MAX_ROUTING_LAYER), supply pins on M9 [lrange $problems 0 5]"
}

puts [expr {$failures ? "CHECK FAILED: $failures" : "CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
