source [file join [file dirname [info script]] setup.tcl]
load_stage detail_place
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $report_dir/ready_tree.rpt w]
set tree_cells {}
set placed_cells {}
set tree_nets {}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc add_cell {cell_name name x y} {
  set inst [odb::dbInst_create $::block [master $cell_name] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  lappend ::placed_cells $inst
  return $inst
}

# A net takes its driver's name with _net added: a netlist can't hold a net and a cell of one name.
proc add_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  lappend ::tree_nets $net
  return $net
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# SELECTS
# Every request register takes its next word through a data select, one AND-OR-invert cell with the
# port's select on A1 and its complement on B1.
set selects {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "AOI22x1_ASAP7_75t_L" && [regexp {u_noc_if\.g_(addr|data)_select\\?\[\d+\\?\]\.u_select\.u_select$} [$inst getName]]} {
    lappend selects $inst
  }
}
if {[llength $selects] != 296} {
  error "expected 296 request selects, found [llength $selects]"
}

# PORT BUFFER AND VALID FLOP
set port_net [[$block findBTerm noc_req_ready] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
  error "noc_req_ready must drive its port buffer alone"
}
set ready_net [[$port_buffer findITerm Y] getNet]
set valid_flop ""
foreach inst [$block getInsts] {
  if {[regexp {u_noc_if\.request_valid_q\$} [$inst getName]]} {
    set valid_flop $inst
  }
}
if {$valid_flop eq ""} {
  error "no request valid flop"
}
set valid_low_net [[$valid_flop findITerm QN] getNet]

# OLD DISTRIBUTION
# Synthesis and the placement repairs gave the selects a cone of their own on each polarity.
# Both are taken off, and buffers and inverters left without a load go with them.
set old_nets {}
foreach inst $selects {
  $inst setDoNotTouch 0
  foreach pin {A1 B1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set old_nets [$net getName] $net
      $iterm disconnect
    }
  }
}
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}
report_line $report "selects: [llength $selects], old buffers removed: $removed"

# PORT NET
# The port buffer feeds the two roots and one buffer for the rest of its loads, so that no
# repair can put a stage between the port and the tree.
set others [odb::dbNet_create $block ready_tree_others]
foreach iterm [$ready_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $others
  }
}
lassign [inst_centre $port_buffer] port_x port_y
# The side buffer and its net are kept too: a repair had turned it into a BUFx2, and the nine
# flops behind it met setup at 1.0 GHz by 9.2 ps, and the hold repair later put buffers on its
# net that all of those flops shared.
set side_buffer [add_cell BUFx6f_ASAP7_75t_SL ready_tree_side $port_x [expr {$port_y - 1.0}]]
[$side_buffer findITerm A] connect $ready_net
[$side_buffer findITerm Y] connect $others
lappend tree_nets $others

# GROUPS
# The selects are split by x into sixteen groups of 18 or 19, each with a buffer for each
# polarity. Four groups share a buffer of the level above, two of those share one more, and the
# roots start at the port.
set sorted [lsort -real -index 1 [lmap inst $selects { list $inst [lindex [inst_centre $inst] 0] }]]
set group_count 16
set groups {}
for {set group 0} {$group < $group_count} {incr group} {
  set first [expr {$group * [llength $sorted] / $group_count}]
  set last [expr {($group + 1) * [llength $sorted] / $group_count - 1}]
  lappend groups [lmap entry [lrange $sorted $first $last] { lindex $entry 0 }]
}

set group_centres [lmap members $groups { centre [lmap inst $members { inst_centre $inst }] }]
set quarter_centres {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  lappend quarter_centres [centre [lrange $group_centres [expr {4 * $quarter}] [expr {4 * $quarter + 3}]]]
}
set half_centres [list [centre [lrange $quarter_centres 0 1]] [centre [lrange $quarter_centres 2 3]]]

# TREES
# One tree for each polarity, alike from the driver down, so that A1 and B1 of every select
# arrive together. Each tree starts at a NOR2x2 that takes the port buffer and the valid flop's
# QN. The true tree inverts it once more beside the gate, then both pass four inverting levels
# (a driver beside the gate, halves, quarters and groups). An OR2x6 in the true gate's place
# took 26 to 32 ps against the complement gate's 23 ps, and brought the true select to every
# group 6 to 10 ps after its complement.
set cells {
  gate NOR2x2_ASAP7_75t_SL invert INVx4_ASAP7_75t_SL driver INVx13_ASAP7_75t_SL
  half INVx11_ASAP7_75t_SL quarter INVx13_ASAP7_75t_SL group INVx11_ASAP7_75t_SL select AOI22x1_ASAP7_75t_SL
}
foreach select $selects {
  $select swapMaster [master [dict get $cells select]]
}
set gate_y [expr {$port_y - 2.0}]
# The drivers stand midway between the two halves, so that both halves get equal wire when the
# registers lie off centre from the port; the net from the gate to the driver is common to
# every branch. With the driver at the port, the west half of the first layout with the
# address registers in the middle took 42 um against the east half's 21 um and came 5 ps later.
set driver_x [expr {([lindex $half_centres 0 0] + [lindex $half_centres 1 0]) / 2.0}]
foreach polarity {true complement} pin {A1 B1} {
  set gate [add_cell [dict get $cells gate] ready_tree_gate_$polarity $port_x $gate_y]
  [$gate findITerm A] connect $ready_net
  [$gate findITerm B] connect $valid_low_net
  set root_net [add_net ready_tree_gate_$polarity]
  [$gate findITerm Y] connect $root_net
  report_line $report "gate $polarity: [[$gate getMaster] getName] at [format "%.1f %.1f" $port_x $gate_y]"
  if {$polarity eq "true"} {
    set invert [add_cell [dict get $cells invert] ready_tree_invert_true $port_x [expr {$gate_y - 0.5}]]
    [$invert findITerm A] connect $root_net
    set root_net [add_net ready_tree_invert_true]
    [$invert findITerm Y] connect $root_net
  }
  set driver [add_cell [dict get $cells driver] ready_tree_driver_$polarity $driver_x [expr {$gate_y - 1.0}]]
  [$driver findITerm A] connect $root_net
  set root_net [add_net ready_tree_driver_$polarity]
  [$driver findITerm Y] connect $root_net

  set half_nets {}
  foreach half {0 1} {
    lassign [lindex $half_centres $half] x y
    set inst [add_cell [dict get $cells half] ready_tree_half${half}_$polarity $x [expr {$y + 2.0}]]
    [$inst findITerm A] connect $root_net
    set net [add_net ready_tree_half${half}_$polarity]
    [$inst findITerm Y] connect $net
    lappend half_nets $net
  }

  set quarter_nets {}
  foreach quarter {0 1 2 3} {
    lassign [lindex $quarter_centres $quarter] x y
    set inst [add_cell [dict get $cells quarter] ready_tree_quarter${quarter}_$polarity $x $y]
    [$inst findITerm A] connect [lindex $half_nets [expr {$quarter / 2}]]
    set net [add_net ready_tree_quarter${quarter}_$polarity]
    [$inst findITerm Y] connect $net
    lappend quarter_nets $net
  }

  for {set group 0} {$group < $group_count} {incr group} {
    lassign [lindex $group_centres $group] x y
    set inst [add_cell [dict get $cells group] ready_tree_group${group}_$polarity $x $y]
    [$inst findITerm A] connect [lindex $quarter_nets [expr {$group / 4}]]
    set net [add_net ready_tree_group${group}_$polarity]
    [$inst findITerm Y] connect $net
    foreach select [lindex $groups $group] {
      [$select findITerm $pin] connect $net
    }
  }
}

# KEPT NETS
# The selects and the nets from them to the data pins are the tree's, so that no repair or hold
# round puts a cell between a select and its register.
foreach select $selects {
  lappend tree_cells $select
  lappend tree_nets [[$select findITerm Y] getNet]
}
lappend tree_cells $port_buffer
lappend tree_nets $port_net $ready_net
# Each cell keeps the master that the tree gave it, so that a check can find one that a later
# stage resized.
foreach inst $tree_cells {
  $inst setDoNotTouch 1
  odb::dbStringProperty_create $inst ready_tree_master [[$inst getMaster] getName]
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach group $groups centre $group_centres {
  report_line $report [format "group centre %.1f %.1f, %d selects" {*}$centre [llength $group]]
}

# PLACEMENT
# The tree's cells are put on legal sites next to the points chosen above and held there, and
# the placer moves the other cells around them. Left to the legalizer, they had moved up to 17
# um from their selects and 10 um from their twin of the other polarity, which undid the equal
# wires of a level.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? 5 * $dbu : 0}]
    lappend fixed_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_site {x_low y_low x_high y_high} {
  foreach box $::fixed_boxes {
    lassign $box left bottom right top
    if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} {
      return 0
    }
  }
  return 1
}

proc place_held {inst} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] target_x target_y
  set target_x [expr {$target_x - $width / 2}]
  set target_y [expr {$target_y - $height / 2}]
  set best ""
  set best_cost 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set cost_y [expr {abs([$box yMin] - $target_y)}]
    if {$cost_y > 4 * $height || [$box yMax] - [$box yMin] != $height} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x
    set column [expr {round(double($target_x - $origin_x) / $site_width)}]
    for {set step 0} {$step <= 200} {incr step} {
      set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
      set x [expr {$origin_x + ($column + $offset) * $site_width}]
      set cost [expr {abs($x - $target_x) + $cost_y}]
      if {$best ne "" && $cost >= $best_cost} {
        if {$step > 1} {
          break
        }
        continue
      }
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      if {[free_site $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
        set best [list $x [$box yMin] [$row getOrient]]
        set best_cost $cost
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site near [$inst getName]"
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::fixed_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  return [expr {double($best_cost) / $::dbu}]
}

set moved 0.0
foreach inst $placed_cells {
  set moved [expr {max($moved, [place_held $inst])}]
}
report_line $report [format "tree cells held on legal sites, at most %.2f um from their points" $moved]

# LEGALIZE
connect_supplies
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -from [get_ports noc_req_ready] -group_path_count 1 -sort_by_slack]
  report_line $report [format "noc_req_ready %s slack at placement %.1f ps" $side [get_property [lindex $paths 0] slack]]
}
close $report

write_stage ready_tree
