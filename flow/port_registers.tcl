# ==============================================================================
# port_registers.tcl
# Port registers held beside their pins in global placement
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Interfaces with a port budget
set interfaces {ref_* cur_* col_* res_* s_axi_*}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  foreach pattern {DFF* SDF* DHL* DLL* ASYNC_DFF*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc is_output {iterm} {
  return [expr {[$iterm getIoType] eq "OUTPUT"}]
}

# Registers of one port's cone
# The cone stops at registers and macros. A register counts through any
# data pin, never through its clock.
proc port_cone {bterm} {
  set registers {}
  set seen {}
  set nets [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[is_output $iterm] == $forward} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
          dict set registers [$inst getName] $inst
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {[[$next getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[is_output $next] == $forward} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [dict values $registers]
}

# Ports and their registers
# A port whose cone holds more registers than a bus word (a valid or an
# enable that reaches a whole pipeline) has no place by its pin, and its
# registers stay free.
set cone_limit 8
set places [dict create]
set wide_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact [lmap pattern $interfaces { string match $pattern $name }] 1] < 0} {
    continue
  }
  set registers [port_cone $bterm]
  if {[llength $registers] > $cone_limit} {
    lappend wide_ports "$name ([llength $registers])"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge left
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge right
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge bottom
  } else {
    set edge top
  }
  foreach inst $registers {
    dict lappend places [$inst getName] [list $edge $x $y]
  }
}
utl::info FLW 951 "[llength $wide_ports] ports reach more than $cone_limit registers and leave them free: [join $wide_ports {, }]"

# Slots beside the pins
# Registers go on every other row, with a site pair between neighbours, so
# that hold buffers and port repair find room beside them. Each register
# takes the free slot nearest its pins' mean, first along the edge, then
# inward.
set row         [lindex [$block getRows] 0]
set site_width  [[$row getSite] getWidth]
set row_height  [[$row getSite] getHeight]
set core        [$block getCoreArea]
set inset       [expr {round(1.0 * $dbu)}]
set slot_width  [expr {round(2.2 * $dbu)}]
set slot_height [expr {2 * $row_height}]

# Rows and hard blockages
# Rows are cut around the macros and their halos, so a slot that lies on a
# row is clear of them. The sensor's keepout is a hard blockage over rows.
set spans [dict create]
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set closed {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc slot_open {spans closed x0 y0 x1 y1} {
  if {![dict exists $spans $y0]} {
    return 0
  }
  set on_row 0
  foreach span [dict get $spans $y0] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set on_row 1
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $closed {
    lassign $box xMin yMin xMax yMax
    if {$x0 < $xMax && $x1 > $xMin && $y0 < $yMax && $y1 > $yMin} {
      return 0
    }
  }
  return 1
}

# A register between pins of two edges stays free.
set order {}
set mixed 0
dict for {name pins} $places {
  set edge [lindex $pins 0 0]
  if {[llength [lsort -unique [lmap pin $pins { lindex $pin 0 }]]] > 1} {
    incr mixed
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / double([llength $pins]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 2 }]] / double([llength $pins]))}]
  lappend order [list $name $edge $x $y]
}

set taken  [dict create]
set counts [dict create left 0 right 0 top 0 bottom 0]
set ::port_registers {}
foreach entry [lsort -index 0 $order] {
  lassign $entry name edge x y
  set inst  [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  if {$edge in {left right}} {
    set along [expr {($y - [$core yMin]) / $slot_height}]
  } else {
    set along [expr {($x - [$core xMin]) / $slot_width}]
  }
  set found 0
  for {set depth 0} {$depth < 16 && !$found} {incr depth} {
    foreach offset {0 -1 1 -2 2 -3 3 -4 4} {
      set slot [expr {$along + $offset}]
      if {[dict exists $taken "$edge $depth $slot"]} {
        continue
      }
      switch $edge {
        left {
          set px [expr {[$core xMin] + $inset + $depth * $slot_width}]
          set py [expr {[$core yMin] + $slot * $slot_height}]
        }
        right {
          set px [expr {[$core xMax] - $inset - $depth * $slot_width - $width}]
          set py [expr {[$core yMin] + $slot * $slot_height}]
        }
        bottom {
          set px [expr {[$core xMin] + $slot * $slot_width}]
          set py [expr {[$core yMin] + ($inset / $row_height + 1) * $row_height + $depth * $slot_height}]
        }
        top {
          set px [expr {[$core xMin] + $slot * $slot_width}]
          set py [expr {[$core yMax] - ($inset / $row_height + 2) * $row_height - $depth * $slot_height}]
        }
      }
      set px [expr {[$core xMin] + ($px - [$core xMin]) / $site_width * $site_width}]
      if {[slot_open $spans $closed $px $py [expr {$px + $width}] [expr {$py + $row_height}]]} {
        set found 1
        set key "$edge $depth $slot"
        break
      }
    }
  }
  if {!$found} {
    utl::warn FLW 952 "no slot beside the pins for $name, left free"
    continue
  }
  dict set taken $key $name
  $inst setLocation $px $py
  $inst setPlacementStatus FIRM
  lappend ::port_registers $inst
  dict incr counts $edge
}

utl::info FLW 954 "$mixed registers between pins of two edges left free"
dict for {edge count} $counts {
  utl::info FLW 953 [format "%4d port registers held beside the %s pins" $count $edge]
}
