source [file join [file dirname [info script]] setup.tcl]
load_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLUSTER CONTENTS
# Gates at x1 drive or stronger: an xp33 or xp5 gate passes the 70 ps transition limit within
# 6 to 10 um of wire at SS, and a change may reach 15 um from its cluster. Two inverters,
# since most changes need a polarity fix beside the gate they add. All LVT.
set spare_gates {
  inv_0 INVx1 inv_1 INVx1 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1
  aoi22 AOI22x1 xor2 XOR2x1 xnor2 XNOR2x1 buf2 BUFx2 buf4 BUFx4
}
set spare_flop SDFHx1
set flavour _ASAP7_75t_L

set cover_radius 15.0
set cluster_count 110
set sample_step 2.0

# STANDARD-CELL AREA
# Rows stop at the macro halos, so sample points along the rows cover exactly the area that
# standard cells can take.
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set row_index [expr {int(round(([$box yMin] / double($dbu)) / 0.27))}]
  if {$row_index % 8 != 4} {
    continue
  }
  for {set x [expr {[$box xMin] / double($dbu) + $sample_step / 2}]} {$x < [$box xMax] / double($dbu)} \
      {set x [expr {$x + $sample_step}]} {
    lappend samples [list $x $y]
  }
}
if {[llength $samples] < 1000} {
  error "only [llength $samples] sample points in the rows"
}
set sample_count [llength $samples]

# CONTROL LOGIC
# Register bridge and registers, zone allocator, window, hold queue and the map channel's own
# control take most changes. The map pipe's dispatch, GC and NoC ports are datapath.
set control_pattern {^\\?(u_regs|u_reg_bridge|u_zone_alloc|u_window|u_hold_queue|u_map_pipe)[./]}
set datapath_pattern {^\\?u_map_pipe[./](u_dispatch|u_gc_port|u_noc_if|g_way)}
set control_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $control_pattern $name] && ![regexp $datapath_pattern $name]} {
    lassign [$inst getLocation] x y
    lappend control_cells [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
if {[llength $control_cells] < 1000} {
  error "only [llength $control_cells] control cells found"
}

# Control cells within 10 um of each sample point, on a coarse bin map.
set bin 10.0
foreach cell $control_cells {
  lassign $cell x y
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  if {[info exists control_bins($key)]} {
    incr control_bins($key)
  } else {
    set control_bins($key) 1
  }
}
set peak 0
foreach key [array names control_bins] {
  set peak [expr {max($peak, $control_bins($key))}]
}

# NOC REQUEST READY
# The loads of noc_req_ready meet the 1.0 GHz grade with less than a picosecond, and a cluster
# among them moves them apart, so that box gets only the clusters that coverage needs.
# Cells of the combinational fan-out of a net, up to the flops that it reaches.
proc fanout_cone {net} {
  set cone {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      lappend cone $inst
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cone
}
set ready_loads [fanout_cone [[$block findBTerm noc_req_ready] getNet]]
set ready_box {1e9 1e9 -1e9 -1e9}
foreach inst $ready_loads {
  lassign [$inst getLocation] x y
  lassign $ready_box x0 y0 x1 y1
  set ready_box [list [expr {min($x0, $x / double($dbu))}] [expr {min($y0, $y / double($dbu))}] \
    [expr {max($x1, $x / double($dbu))}] [expr {max($y1, $y / double($dbu))}]]
}

proc weight {x y} {
  global control_bins bin peak ready_box
  lassign $ready_box x0 y0 x1 y1
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    return 0.0
  }
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  set count [expr {[info exists control_bins($key)] ? $control_bins($key) : 0}]
  return [expr {1.0 + 3.0 * $count / $peak}]
}

# CLUSTER POINTS
# A triangular lattice with a side of the cover radius times the square root of three leaves
# no point of the plane farther than the radius from a lattice point. Each lattice point moves
# to the nearest sample within half a side, and is dropped where there is none (over a macro).
# Samples that the moves left uncovered take more clusters, farthest first. The remaining
# clusters go where the distance to the nearest cluster, weighted by the control cell
# density, is largest, so that they gather over control logic.
for {set index 0} {$index < $sample_count} {incr index} {
  set nearest($index) 1e9
}
set points {}
proc add_point {index} {
  global samples sample_count nearest points
  lassign [lindex $samples $index] px py
  lappend points [list $px $py]
  for {set other 0} {$other < $sample_count} {incr other} {
    lassign [lindex $samples $other] x y
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$distance < $nearest($other)} {
      set nearest($other) $distance
    }
  }
}

set side [expr {$cover_radius * sqrt(3.0)}]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set lattice_row 0
for {set y [expr {$core_y0 + $side / 4}]} {$y < $core_y1} {set y [expr {$y + $side * sqrt(3.0) / 2}]} {
  for {set x [expr {$core_x0 + ($lattice_row % 2 ? $side : $side / 2)}]} {$x < $core_x1} {set x [expr {$x + $side}]} {
    set best -1
    set best_distance [expr {$side / 2}]
    for {set index 0} {$index < $sample_count} {incr index} {
      lassign [lindex $samples $index] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best >= 0} {
      add_point $best
    }
  }
  incr lattice_row
}
set lattice_count [llength $points]
while {1} {
  set best -1
  set best_distance 0.0
  for {set index 0} {$index < $sample_count} {incr index} {
    if {$nearest($index) > $best_distance} {
      set best $index
      set best_distance $nearest($index)
    }
  }
  if {$best_distance <= $cover_radius} {
    break
  }
  add_point $best
}
set cover_count [llength $points]
if {$cover_count > $cluster_count} {
  error "coverage alone needs $cover_count clusters, more than $cluster_count"
}

for {set index 0} {$index < $sample_count} {incr index} {
  lassign [lindex $samples $index] x y
  set sample_weight($index) [weight $x $y]
}
while {[llength $points] < $cluster_count} {
  set best -1
  set best_score 0.0
  for {set index 0} {$index < $sample_count} {incr index} {
    set score [expr {$sample_weight($index) * $nearest($index)}]
    if {$score > $best_score} {
      set best $index
      set best_score $score
    }
  }
  add_point $best
}

# INSERT
# A cluster stands in two rows, about 3 um wide, centred on its point. Its gates take their
# inputs from its own tie-low cell and leave their outputs open; the tie-high cell serves a
# later change that needs a constant one. The flop is clocked by clk and takes scan_en like
# every flop, so that the tree builds to it and the chains stitch it, and only its data input
# is tied. Gates and ties are dont_touch through every later stage; the flop is not, because
# that stops the tree builder.
set clock_net [[$block findBTerm clk] getNet]
set scan_net [$block findNet scan_en_buffered]
if {$clock_net eq "NULL" || $scan_net eq "NULL"} {
  error "no clk net or buffered scan_en net"
}
set row_height 0.27
set site_width 0.054
proc place_at {inst x y} {
  global dbu site_width row_height
  set sx [expr {round(round($x / $site_width) * $site_width * $dbu)}]
  set sy [expr {round(round($y / $row_height) * $row_height * $dbu)}]
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
}

set cluster 0
set area 0.0
foreach point $points {
  lassign $point x y
  set prefix spare_$cluster
  set tie_low [odb::dbInst_create $block [$db findMaster TIELOx1$flavour] ${prefix}_tie_lo]
  set tie_high [odb::dbInst_create $block [$db findMaster TIEHIx1$flavour] ${prefix}_tie_hi]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo_net]
  [$tie_low findITerm L] connect $tie_net
  set members [list $tie_low $tie_high]
  foreach {name cell} $spare_gates {
    set inst [odb::dbInst_create $block [$db findMaster $cell$flavour] ${prefix}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
  }
  set flop [odb::dbInst_create $block [$db findMaster $spare_flop$flavour] ${prefix}_flop]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_net

  # Two rows: the flop and the ties in the lower one, the gates in the upper one.
  set lower [concat [list $flop] [lrange $members 0 1]]
  set upper [lrange $members 2 end]
  foreach {row cells} [list 0 $lower 1 $upper] {
    set width 0.0
    foreach inst $cells {
      set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
    }
    set cx [expr {$x - $width / 2}]
    foreach inst $cells {
      place_at $inst $cx [expr {$y + $row * $row_height}]
      set cx [expr {$cx + [um [[$inst getMaster] getWidth]]}]
    }
  }
  foreach inst [concat $members [list $flop]] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
connect_supplies

# REPORT
set report [open $report_dir/spares.rpt w]
set worst 0.0
for {set index 0} {$index < $sample_count} {incr index} {
  set worst [expr {max($worst, $nearest($index))}]
}
report_line $report [format "spare clusters   %d: %d on the lattice, %d to close gaps, %d over control logic" $cluster \
  $lattice_count [expr {$cover_count - $lattice_count}] [expr {$cluster - $cover_count}]]
report_line $report [format "spare cell area  %.1f um2" $area]
report_line $report [format "farthest row point from a cluster  %.1f um (placed points)" $worst]
report_line $report [format "noc_req_ready loads  %d in x %.1f to %.1f um, y %.1f to %.1f um" \
  [llength $ready_loads] {*}[list [lindex $ready_box 0] [lindex $ready_box 2] [lindex $ready_box 1] [lindex $ready_box 3]]]
foreach point $points {
  report_line $report [format "cluster at %7.1f %7.1f um" {*}$point]
}
close $report

write_stage spares
