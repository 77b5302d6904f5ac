set lef_file $::env(HANDOFF_LEF)
set def_file $::env(HANDOFF_DEF)
set failures 0

proc verdict {rule ok detail} {
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# PLANTED FAULTS
# A copy with the outline 1 um wider, one NoC pin moved to the south edge and a supply
# shape on M7.
if {[info exists ::env(HANDOFF_PLANT)]} {
  set lines {}
  set pin ""
  foreach line [split [read_text $lef_file] \n] {
    regexp {^  PIN (\S+)} $line -> pin
    if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      set line [format "  SIZE %.3f BY %s ;" [expr {$width + 1.0}] $height]
    } elseif {$pin eq "noc_req_valid" && [regexp {^\s+RECT } $line]} {
      set line "        RECT 20.000 0.000 20.024 0.084 ;"
    } elseif {$pin eq "VDD" && [string trim $line] eq "PORT"} {
      lappend lines $line "      LAYER M7 ;"
      set line "        RECT 1.000 1.000 2.000 2.000 ;"
    }
    lappend lines $line
  }
  set lef_file $::env(HANDOFF_PLANT)
  file mkdir [file dirname $lef_file]
  set handle [open $lef_file w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}

# DIE
# The die of the routed layout, from the head of its DEF.
set handle [open $def_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    break
  }
}
close $handle
if {![info exists dbu] || ![info exists x1]} {
  error "no UNITS or DIEAREA in $def_file"
}
set die_width [expr {double($x1 - $x0) / $dbu}]
set die_height [expr {double($y1 - $y0) / $dbu}]

# ABSTRACT
# Pins as {name use {{layer x0 y0 x1 y1} ...}}, and obstructions as {layer x0 y0 x1 y1}.
set origin "0 0"
set pins {}
set obstructions {}
set section ""
set layer ""
foreach line [split [read_text $lef_file] \n] {
  if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> width height]} {
  } elseif {[regexp {^  ORIGIN (\S+) (\S+) ;} $line -> origin_x origin_y]} {
    set origin "$origin_x $origin_y"
  } elseif {[regexp {^  PIN (\S+)} $line -> name]} {
    set section pin
    lappend pins [list $name SIGNAL {}]
  } elseif {[regexp {^  OBS} $line]} {
    set section obs
  } elseif {[regexp {^  END} $line]} {
    set section ""
  } elseif {$section eq "pin" && [regexp {USE (\S+) ;} $line -> use]} {
    lset pins end 1 $use
  } elseif {$section ne "" && [regexp {LAYER (\S+) ;} $line -> layer]} {
  } elseif {$section ne "" && [regexp {RECT (\S+) (\S+) (\S+) (\S+) ;} $line -> a b c d]} {
    if {$section eq "pin"} {
      lset pins end 2 end+1 [list $layer $a $b $c $d]
    } else {
      lappend obstructions [list $layer $a $b $c $d]
    }
  }
}
if {![info exists width]} {
  error "no SIZE in $lef_file"
}

# OUTLINE
set close 0.0005
verdict outline [expr {$origin eq "0 0" && abs($width - $die_width) < $close && abs($height - $die_height) < $close}] \
  [format "abstract %s by %s at origin %s, die %.3f by %.3f" $width $height $origin $die_width $die_height]

# PIN SIDES
# Pins and obstructions are measured against the die, so that a wrong outline fails on
# its own. The floorplan's sides: NoC north on M5, host command and dispatch west and append and
# completion east on M4, everything else south on M5.
proc side_of {name} {
  switch -glob -- $name {
    noc_* { return {north M5} }
    cmd_* - disp_* { return {west M4} }
    app_* - cpl_* { return {east M4} }
    gc_* - reg_* - scan_* - clk - rst_n - por_n { return {south M5} }
  }
  return {}
}

proc on_side {side shape} {
  set width $::die_width
  set height $::die_height
  lassign $shape layer x0 y0 x1 y1
  switch -- $side {
    north { return [expr {abs($y1 - $height) < $::close}] }
    south { return [expr {abs($y0) < $::close}] }
    west { return [expr {abs($x0) < $::close}] }
    east { return [expr {abs($x1 - $width) < $::close}] }
  }
  return 0
}

set misplaced {}
set count [dict create north 0 south 0 east 0 west 0]
set signals 0
foreach pin $pins {
  lassign $pin name use shapes
  if {$use in {POWER GROUND}} {
    continue
  }
  incr signals
  lassign [side_of $name] side layer
  if {$side eq ""} {
    lappend misplaced "$name has no side in the floorplan"
    continue
  }
  set good [expr {[llength $shapes] > 0}]
  foreach shape $shapes {
    if {[lindex $shape 0] ne $layer || ![on_side $side $shape]} {
      set good 0
    }
  }
  if {$good} {
    dict incr count $side
  } else {
    lappend misplaced "$name not on the $side edge on $layer: [lrange $shapes 0 1]"
  }
}
verdict "pin side" [expr {[llength $misplaced] == 0 && $signals > 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins: [join [lrange $misplaced 0 2] {; }]" : \
   "$signals pins: north [dict get $count north], south [dict get $count south], east [dict get $count east],\
    west [dict get $count west]"}]

# SUPPLIES
# VDD and VSS come out on the M8 and M9 straps and nowhere else.
foreach supply {VDD VSS} {
  set found [lsearch -inline -index 0 $pins $supply]
  set layers [lsort -unique [lmap shape [lindex $found 2] {lindex $shape 0}]]
  set ok [expr {[lindex $found 1] in {POWER GROUND} && [llength $layers] > 0}]
  foreach layer $layers {
    if {$layer ni {M8 M9}} {
      set ok 0
    }
  }
  verdict "supplies $supply" $ok "[llength [lindex $found 2]] shapes on {$layers}"
}

# OBSTRUCTIONS
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set whole 0
  foreach shape $obstructions {
    lassign $shape on x0 y0 x1 y1
    if {$on eq $layer && abs($x0) < $close && abs($y0) < $close && abs($x1 - $die_width) < $close \
        && abs($y1 - $die_height) < $close} {
      set whole 1
    }
  }
  if {!$whole} {
    lappend open $layer
  }
}
verdict obstructions [expr {[llength $open] == 0}] \
  [expr {[llength $open] ? "not blocked over the die: $open" : "M1 to M7 blocked over the die"}]

puts "check_handoff_lef: $failures failures"
if {$failures} {
  exit 1
}
