source [file join [file dirname [info script]] handoff_setup.tcl]
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ABSTRACT
# Signal pins as placed on the edges. The supply mesh's straps on M8 and M9 are the supply
# pins, where the tile's grid lands. M1 to M7 carry the block's own wiring and are blocked
# over the whole outline.
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
proc rect {box} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" [um [expr {[$box xMin] - $::x0}]] [um [expr {[$box yMin] - $::y0}]] \
    [um [expr {[$box xMax] - $::x0}]] [um [expr {[$box yMax] - $::y0}]]]
}

# Shapes of a port as {layer rect}: its pins, and for a supply the non-via straps on M8 and M9.
proc port_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [rect $box]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
          lappend shapes [list [[$box getTechLayer] getName] [rect $box]]
        }
      }
    }
  }
  return [lsort -unique $shapes]
}

set lef [open $handoff_dir/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS [$tech getDbUnitsPerMicron] ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [um [$die dx]] [um [$die dy]]]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  if {$use ni {SIGNAL CLOCK POWER GROUND ANALOG}} {
    set use SIGNAL
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set current ""
  foreach shape [lsort -index 0 [port_shapes $bterm]] {
    lassign $shape layer box
    if {$layer ne $current} {
      puts $lef "      LAYER $layer ;"
      set current $layer
    }
    puts $lef "        $box"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0 0 %.3f %.3f ;" [um [$die dx]] [um [$die dy]]]
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef

# NETLISTS
# Filler cells hold no logic and are left out, as in the final netlist of the flow.
set filler_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend filler_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $filler_cells $handoff_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $handoff_dir/${design}_pg.v
