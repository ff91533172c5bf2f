# ==============================================================================
# layout_dump.tcl
# Rectangles of the placed design, for the layout picture
# ==============================================================================

# Writes one line per object to the file OUT, in um:
#   die   x0 y0 x1 y1
#   macro x0 y0 x1 y1 name
#   block x0 y0 x1 y1            (placement blockage)
#   cell  x0 y0 x1 y1 kind       (kind: sad, flop, other)
#   pin   x0 y0 x1 y1 name
#   net   x0 y0 x1 y1            (bounding box of a signal net's pins)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(OUT) w]

proc box_line {tag box args} {
  upvar scale scale
  return [format "%s %.3f %.3f %.3f %.3f %s" $tag [expr {[$box xMin] * $scale}] \
    [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}] \
    [join $args " "]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$inst getBBox] [string map {\\ ""} [$inst getName]]]
  } elseif {[$master getType] eq "CORE"} {
    set kind other
    if {[string match u_sad_array.* [$inst getName]]} {
      set kind sad
    } elseif {[$master isSequential]} {
      set kind flop
    }
    puts $out [box_line cell [$inst getBBox] $kind]
  }
}
foreach blockage [$block getBlockages] {
  puts $out [box_line block [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out [box_line pin [$bpin getBBox] [$bterm getName]]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set count 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr count
  }
  if {$count >= 2} {
    puts $out [format "net %.3f %.3f %.3f %.3f" [expr {$x0 * $scale}] [expr {$y0 * $scale}] \
      [expr {$x1 * $scale}] [expr {$y1 * $scale}]]
  }
}
close $out
