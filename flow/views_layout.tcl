# ==============================================================================
# views_layout.tcl
# Netlists and LEF abstract of the final database
# ==============================================================================

suppress_message STA 1212
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Cells without a timing view and without signal pins (taps, fillers,
# decaps) are physical only
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [llength [get_lib_cells -quiet */[$master getName]]]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_masters [$master getName]
    }
  }
}
utl::info FLW 990 "physical only: [lsort $physical_masters]"

write_verilog -remove_cells $physical_masters $::env(OUT_DIR)/ashcroft_mdu.v
write_verilog -include_pwr_gnd $::env(OUT_DIR)/ashcroft_mdu_physical.v

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

# The abstract obstructs every occupied layer over the whole block. M8 and M9
# are left to the chip's power grid: the M9 straps are the VDD and VSS pins,
# and only the M8 straps are obstructed, shape by shape. Obstructions are
# clipped to the outline, which the row implants overhang by 23 nm.
set written $::env(OUT_DIR)/ashcroft_mdu.lef.written
write_abstract_lef -bloat_occupied_layers $written
set input [open $written]
set lines [split [read $input] \n]
close $input
file delete $written

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Supply straps on M8 and M9
set strap_rects {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M8 M9}} {
        continue
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        utl::error FLW 991 "[$net getName] has a special wire on [$layer getName]"
      }
      if {[$layer getName] eq "M8"} {
        lappend strap_rects [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
}

# Obstructions rewritten
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set output [open $::env(OUT_DIR)/ashcroft_mdu.lef w]
set in_obstructions 0
set layer ""
foreach line $lines {
  if {[regexp {^\s+OBS\s*$} $line]} {
    set in_obstructions 1
    puts $output $line
    continue
  }
  if {!$in_obstructions} {
    puts $output $line
    continue
  }
  if {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer ni {M8 M9}} {
      puts $output $line
    }
  } elseif {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    if {$layer in {M8 M9}} {
      continue
    }
    lassign $die_box die_x1 die_y1 die_x2 die_y2
    puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {max($x1, $die_x1)}] [expr {max($y1, $die_y1)}] \
      [expr {min($x2, $die_x2)}] [expr {min($y2, $die_y2)}]]
  } elseif {[regexp {^\s+END\s*$} $line]} {
    if {[llength $strap_rects]} {
      puts $output "    LAYER M8 ;"
      foreach rect $strap_rects {
        puts $output "     RECT  [join $rect { }] ;"
      }
    }
    set in_obstructions 0
    puts $output $line
  } else {
    utl::error FLW 992 "unexpected line in the abstract's obstructions: $line"
  }
}
close $output
utl::info FLW 993 "abstract: M8 obstructed by [llength $strap_rects] strap shapes"

# ------------------------------------------------------------------------------
# Macro power
# ------------------------------------------------------------------------------

# Figures of the sign-off limits. The SRAMs have no power view in the kit,
# so theirs are estimates.
set input [open $::env(POWER_LIMITS)]
set macro_mw {}
foreach line [split [read $input] \n] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master_name milliwatts]} {
    dict set macro_mw $master_name $milliwatts
  }
}
close $input

set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr instances [[$inst getMaster] getName]
  }
}

set output [open $::env(OUT_DIR)/ashcroft_mdu_macro_power.txt w]
puts $output [format "%-18s %9s %9s %9s  %s" macro instances "mW each" "mW total" basis]
set total 0.0
foreach master_name [lsort [dict keys $instances]] {
  if {![dict exists $macro_mw $master_name]} {
    utl::error FLW 994 "no power figure for $master_name in $::env(POWER_LIMITS)"
  }
  set count [dict get $instances $master_name]
  set each  [dict get $macro_mw $master_name]
  set basis [expr {[string match fakeram* $master_name] ? "estimate, abstract SRAM without power view" : "sensor sheet, 1.5 mA at 0.7 V"}]
  puts $output [format "%-18s %9d %9.2f %9.2f  %s" $master_name $count $each [expr {$count * $each}] $basis]
  set total [expr {$total + $count * $each}]
}
puts $output [format "%-18s %9s %9s %9.2f" total "" "" $total]
close $output
