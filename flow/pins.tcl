source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan
source [file join [file dirname [info script]] plan.tcl]

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# NORTH
# NoC data bits 64J to 64J+63 of both directions sit over slice channel J, spread to 12 um
# either side of it, so that the line never crosses between slices.
set slice_pins {}
foreach slice {0 1 2 3} {
  lassign [slice_channel $slice] x0 x1
  set first [expr {64 * $slice}]
  set last [expr {$first + 63}]
  set names [concat [bus_bits noc_req_data $first $last] [bus_bits noc_rsp_data $first $last]]
  set_io_pin_constraint -pin_names $names \
    -region [format "top:%.3f-%.3f" [expr {$x0 - 12.0}] [expr {$x1 + 12.0}]]
  set slice_pins [concat $slice_pins $names]
}
# noc_req_ready sits at the middle of the edge, since it selects request flops along all of it.
# The other NoC control pins and the request address take the gap between slices 1 and 2 around
# it, so that the address registers fill the middle of the request row. Left free on the edge,
# they once landed over slice 1, the middle of the row stayed empty, and the ready tree's group
# that straddled the gap hung 30 um from its quarter buffer and came 10 ps late.
set noc_control [port_names {noc_req_valid noc_req_write noc_req_addr* noc_rsp_valid noc_rsp_ready}]
set die_middle [expr {[um [[$block getDieArea] xMax]] / 2.0}]
set_io_pin_constraint -pin_names $noc_control \
  -region [format "top:%.3f-%.3f" [expr {$die_middle - 16.0}] [expr {$die_middle + 16.0}]]
set_io_pin_constraint -pin_names noc_req_ready -region [format "top:%.3f-%.3f" [expr {$die_middle - 4.0}] [expr {$die_middle + 4.0}]]
lappend noc_control noc_req_ready

# WEST, EAST, SOUTH
set west_pins [port_names {cmd_* disp_*}]
set east_pins [port_names {app_* cpl_*}]
set south_pins [port_names {gc_* reg_* scan_* clk rst_n por_n}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*

set sided [concat $slice_pins $noc_control $west_pins $east_pins $south_pins]
foreach port [get_ports *] {
  if {[lsearch -exact $sided [get_full_name $port]] < 0} {
    error "port [get_full_name $port] has no side"
  }
}
if {[llength $sided] != [llength [get_ports *]]} {
  error "[llength $sided] pins given sides for [llength [get_ports *]] ports"
}

# Horizontal edges take vertical pins on M5, vertical edges horizontal pins on M4.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

# REPORT
set report [open $report_dir/pins.rpt w]
set die [$block getDieArea]
foreach side {north south east west} {
  set count($side) 0
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] >= [$die yMax]} {
      incr count(north)
    } elseif {[$box yMin] <= [$die yMin]} {
      incr count(south)
    } elseif {[$box xMax] >= [$die xMax]} {
      incr count(east)
    } else {
      incr count(west)
    }
  }
}
foreach side {north south east west} {
  report_line $report [format "%-6s %4d pins" $side $count($side)]
}
close $report

write_stage pins
