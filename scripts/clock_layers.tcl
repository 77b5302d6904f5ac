# Wire of every clock trunk by layer, from the routed database. A trunk is a clock net above
# the final buffer stage: it is reached from a clock port through buffers, inverters and
# clock gates, and drives at least one such cell. A net that also drives register or SRAM
# clock pins is a trunk too, and is counted apart in the report.
#
# Trunk wire must lie on M5 to M7, apart from pin access. A piece of wire below M5 counts as
# pin access when both of its ends lie within 1.5 um of a pin of the same net, which admits
# the via stack from a cell pin up to M5 and the short jogs on M1 to M4 that the router
# makes beside it. Any other trunk wire below M5, or any above M7, fails the check.
#
# CLOCK_DB names the database. CLOCK_LOWEST_LAYER and CLOCK_HIGHEST_LAYER change the allowed
# range, so that the check can be seen to fail on a tightened one.

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set clock_ports {clk reg_clk}
set access_reach [expr {round(1.5 * $dbu)}]

set lowest M5
set highest M7
if {[info exists ::env(CLOCK_LOWEST_LAYER)]} {
  set lowest $::env(CLOCK_LOWEST_LAYER)
}
if {[info exists ::env(CLOCK_HIGHEST_LAYER)]} {
  set highest $::env(CLOCK_HIGHEST_LAYER)
}
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]

# TRUNKS
proc tree_output {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {([regexp {^(BUF|INV)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        return [$output getNet]
      }
    }
  }
  return ""
}

set trunks {}
set leaves 0
set mixed {}
set visited [dict create]
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port has no net"
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  set sinks 0
  set stages 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set next [tree_output $iterm]
    if {$next eq ""} {
      incr sinks
    } else {
      incr stages
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  if {$stages > 0} {
    lappend trunks $net
    if {$sinks > 0} {
      lappend mixed [$net getName]
    }
  } else {
    incr leaves
  }
}

# WIRE BY LAYER
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc near_pin {x y boxes reach} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    if {$dx <= $reach && $dy <= $reach} {
      return 1
    }
  }
  return 0
}

proc via_other_layer {via layer} {
  set bottom [$via getBottomLayer]
  return [expr {[$bottom getName] eq [$layer getName] ? [$via getTopLayer] : $bottom}]
}

# Segments of a net's wire as {layer x0 y0 x1 y1}.
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set point {}
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point] == 2 && $next ne $point} {
          lappend segments [list $layer {*}$point {*}$next]
        }
        set point $next
      } \
      $::odb::dbWireDecoder_VIA {
        set layer [via_other_layer [$decoder getVia] $layer]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set layer [via_other_layer [$decoder getTechVia] $layer]
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $segments
}

proc add_to {table key value} {
  upvar $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key 0.0
  }
  dict set sums $key [expr {[dict get $sums $key] + $value}]
}

set length [dict create]
set access [dict create]
set failing [dict create]
set unrouted {}
foreach net $trunks {
  set segments [wire_segments $net]
  if {[llength $segments] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
    continue
  }
  set boxes [pin_boxes $net]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set name [$layer getName]
    set run [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    add_to length $name $run
    set level [$layer getRoutingLevel]
    if {$level >= $lowest_level && $level <= $highest_level} {
      continue
    }
    if {$level < $lowest_level && [near_pin $x0 $y0 $boxes $access_reach] \
        && [near_pin $x1 $y1 $boxes $access_reach]} {
      add_to access $name $run
    } else {
      add_to failing [$net getName] $run
    }
  }
}

# REPORT
puts [format "clock trunks %d, %d of them also driving register or SRAM clock pins, leaf nets %d, allowed layers %s to %s" \
  [llength $trunks] [llength $mixed] $leaves $lowest $highest]
foreach name $mixed {
  puts "trunk with clock pins $name"
}
puts [format "%-6s %12s %12s" layer "wire um" "pin access"]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[dict exists $length $name]} {
    set pin_access [expr {[dict exists $access $name] ? [dict get $access $name] : 0.0}]
    puts [format "%-6s %12.1f %12.1f" $name [dict get $length $name] $pin_access]
  }
}
if {[llength $trunks] == 0} {
  error "no clock trunk found from ports $clock_ports"
}
if {[dict size $length] == 0} {
  error "no clock trunk is routed"
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] clock trunks without wire, first [lrange $unrouted 0 4]"
}
if {[dict size $failing] > 0} {
  set worst [lrange [lsort -real -decreasing -stride 2 -index 1 $failing] 0 19]
  foreach {net run} $worst {
    puts [format "FAIL %-40s %8.2f um outside %s to %s" $net $run $lowest $highest]
  }
  error "[dict size $failing] clock trunks have wire outside $lowest to $highest apart from pin access"
}
puts "PASS every clock trunk lies on $lowest to $highest apart from pin access"
