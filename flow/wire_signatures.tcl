# ==============================================================================
# wire_signatures.tcl
# Per-net signatures of the routed wires, to count the nets that a route changed
# ==============================================================================

# Each line: net, CRC-32 of the wire's shapes (layer or via and box, sorted),
# CRC-32 of the wire's encoding, and the number of shapes; "- - 0" for a net
# without wires. Needs write_lines {file_name header lines} from the caller.
# Geometry and encoding of every net's wire. The path iterator hides the
# router's patches (RECT), so the encoding is hashed as well.
proc write_wire_signatures {file_name} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend lines "[$net getName] - - 0"
      continue
    }
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
        } else {
          set name [[$shape getTechLayer] getName]
        }
        lappend shapes "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    set encoding {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend encoding [$wire getOpcode $index] [$wire getData $index]
    }
    lappend lines [format "%s %08x %08x %d" [$net getName] \
      [zlib crc32 [join [lsort $shapes] \n]] [zlib crc32 $encoding] [llength $shapes]]
  }
  write_lines $file_name "net geometry_crc32 encoding_crc32 shapes" $lines
}
