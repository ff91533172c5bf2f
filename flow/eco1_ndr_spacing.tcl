# ==============================================================================
# eco1_ndr_spacing.tcl
# Wire shapes of the ECO's nets and of the nets with a non-default rule
# ==============================================================================

# Run as: openroad -exit -no_init -no_splash eco1_ndr_spacing.tcl, with ODB,
# ECO_NETS (the ECO's net list) and OUT. With ECO_NETS=window and WINDOW
# (x0 y0 x1 y1 in um), every signal net without a rule that has a pin in the
# window takes the ECO's place, which measures a database that the full
# route made, as a reference. Writes one line per wire segment of such a
# net or of a net with a non-default rule:
#   shape CLASS NET LAYER XMIN YMIN XMAX YMAX       (dbu)
# and one line per rule and layer:
#   rule NAME LAYER SPACING                          (dbu)
# flow/eco1_ndr_spacing.py reads the file and finds the ECO wires that run
# closer to a kept clock wire than the clock wire's rule asks.
read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set eco [dict create]
if {$::env(ECO_NETS) eq "window"} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $::env(WINDOW) {expr {round($value * $dbu)}}] wx0 wy0 wx1 wy1
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$x >= $wx0 && $x <= $wx1 && $y >= $wy0 && $y <= $wy1} {
        dict set eco [$net getName] 1
        break
      }
    }
  }
} else {
  set file [open $::env(ECO_NETS)]
  foreach name [split [read $file] \n] {
    if {$name ne ""} {
      dict set eco $name 1
    }
  }
  close $file
}
if {[dict size $eco] == 0} {
  utl::error FLW 1005 "no nets to measure"
}
set out [open $::env(OUT).partial w]
puts $out "dbu [$block getDbUnitsPerMicron]"
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      puts $out "rule [$rule getName] [$layer getName] [$layer_rule getSpacing]"
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set counts [dict create eco 0 ndr 0]
foreach net [$block getNets] {
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  if {[dict exists $eco $name]} {
    set class eco
  } elseif {$rule ne "NULL"} {
    set class "ndr:[$rule getName]"
  } else {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  dict incr counts [lindex [split $class :] 0]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      puts $out "shape $class $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}
close $out
file rename -force $::env(OUT).partial $::env(OUT)
puts "Shapes written for [dict get $counts eco] ECO nets and [dict get $counts ndr] nets with a rule"
