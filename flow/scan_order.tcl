set chain_count 16
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ARRIVALS
# Early arrival at the fast corner, where hold is checked.
proc early_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

proc is_scan_clock {iterm} {
  return [expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Flops of one leaf net in a nearest-neighbour walk from the point where the chain stands.
proc leaf_walk {flops from} {
  set left $flops
  set walk {}
  lassign $from x y
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend walk $inst
    set left [lreplace $left $best $best]
    lassign [$inst getLocation] x y
  }
  return $walk
}

# TREE ORDER
# Chains stitched by location join flops under different leaves of the tree, and each such
# link is a short path across the skew of the tree that hold repair pads. Walking the tree
# keeps consecutive flops on one leaf net wherever the chain allows.
#
# Returns the groups below a clock net, with the summed early arrival, the count and the
# summed location of their flops. The flops of the net itself form one group and each
# branch below it another.
proc tree_groups {net} {
  set groups {}
  set own {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_scan_clock $iterm]} {
      lappend own [$iterm getInst]
      continue
    }
    set next [tree_output $iterm]
    if {$next ne ""} {
      set branch [tree_groups $next]
      if {[lindex $branch 2] > 0} {
        lappend groups [concat [list branch] $branch]
      }
    }
  }
  if {[llength $own] > 0} {
    set total 0.0
    set x 0.0
    set y 0.0
    foreach inst $own {
      set total [expr {$total + [early_arrival $inst]}]
      lassign [$inst getLocation] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    lappend groups [list leaf $own $total [llength $own] $x $y]
  }
  set sum 0.0
  set count 0
  set x 0.0
  set y 0.0
  foreach group $groups {
    lassign $group kind members total flops gx gy
    set sum [expr {$sum + $total}]
    incr count $flops
    set x [expr {$x + $gx}]
    set y [expr {$y + $gy}]
  }
  return [list $groups $sum $count $x $y]
}

# Flattens the groups, walking the flops of each leaf net from where the chain stands. The
# next group is the nearest one, and a group whose clock comes later than that of the group
# just walked counts 3 um further away for each ps, since a link from an earlier to a later
# clock is the one that needs hold delay.
proc flatten_groups {groups from_var arrival_var} {
  upvar $from_var from
  upvar $arrival_var arrival
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set flops {}
  while {[llength $groups] > 0} {
    lassign $from x y
    set best 0
    set best_cost ""
    set index 0
    foreach group $groups {
      lassign $group kind members total count gx gy
      set distance [expr {(abs($gx / $count - $x) + abs($gy / $count - $y)) / $dbu}]
      set later [expr {$arrival eq "" ? 0.0 : max(0.0, $total / $count - $arrival)}]
      set cost [expr {$distance + 3.0 * $later}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $groups $best] kind members total count
    set groups [lreplace $groups $best $best]
    if {$kind eq "leaf"} {
      set walk [leaf_walk $members $from]
      lappend flops {*}$walk
      set from [[lindex $walk end] getLocation]
      set arrival [expr {$total / $count}]
    } else {
      lappend flops {*}[flatten_groups $members from arrival]
    }
  }
  return $flops
}

proc tree_walk {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lassign [tree_groups $net] groups
  set from {0 0}
  set arrival ""
  return [flatten_groups $groups from arrival]
}

set core_walk [tree_walk clk]
set register_walk [tree_walk reg_clk]
set domain [dict create]
foreach inst $core_walk {
  dict set domain $inst clk
}
foreach inst $register_walk {
  dict set domain $inst reg_clk
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $domain] != $scan_flops} {
  error "the clock trees reach [dict size $domain] of $scan_flops scan flops"
}
set first_stages [synchronizer_first_stages [dict keys $domain] $domain]

# CHAINS
# Chains 0 to 14 take the clk flops in equal parts and chain 15 the reg_clk flops, as stitched.
set core_chains [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_walk] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_walk] / $core_chains - 1}]
  lappend chains [lrange $core_walk $first $last]
}
lappend chains $register_walk

set ordered {}
foreach chain $chains {
  # A synchronizer's first stage never ends a chain: the last flop that is none is moved to the end.
  if {[dict exists $first_stages [lindex $chain end]]} {
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [lindex $chain $index]]} {
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        break
      }
    }
  }
  if {[dict exists $first_stages [lindex $chain end]]} {
    error "scan chain ends on synchronizer stage [[lindex $chain end] getName]"
  }
  lappend ordered $chain
}

# Buffers and inverters left without a load once the old links are gone, with the nets
# they drove. Flops and ports stay.
proc remove_unloaded_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINVDC)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded_buffers $input
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]__qn"]
  }
  return [$iterm getNet]
}

# CHAIN ENDS
# The repairs since stitching may have resized, added or taken out buffers at the chain
# ends, so each end is found from its port. A chain starts on the first net after its
# scan_in port that reaches a scan input, and ends at the pin that the last flop drives on
# the way to its scan_out port.
proc is_scan_input {iterm} {
  return [expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"}]
}

proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[is_scan_input $iterm]} {
        return $net
      }
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB|CKINVDC)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no scan input after $port"
}

# A buffer or inverter that also drives other loads belongs to the function as well, since
# repair may build a port's inverter pair on an inverter that the logic shares. The walk stops
# in front of it, so that the restitch moves only the pin that serves the chain alone.
proc chain_tail {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set load $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master] || $loads > 1} {
      return $load
    }
    if {![regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
      break
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  error "no scan flop drives $port"
}

# RESTITCH
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend heads [chain_head "scan_in\[$chain\]"]
  lappend tails [chain_tail "scan_out\[$chain\]"]
}
set old_nets [dict create]
foreach inst [dict keys $domain] {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    dict set old_nets [$iterm getNet] 1
    $iterm disconnect
  }
}
foreach tail $tails {
  dict set old_nets [$tail getNet] 1
  $tail disconnect
}

set links 0
set leaf_links 0
set later_links 0
set chain_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops_in_chain [lindex $ordered $chain]
  set previous [lindex $heads $chain]
  set previous_inst ""
  foreach inst $flops_in_chain {
    [$inst findITerm SI] connect $previous
    if {$previous_inst ne ""} {
      incr links
      if {[[$previous_inst findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr leaf_links
      } elseif {[early_arrival $previous_inst] >= [early_arrival $inst]} {
        incr later_links
      }
      lassign [$previous_inst getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set chain_wire [expr {$chain_wire + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }
    set previous [scan_output_net $inst]
    set previous_inst $inst
  }
  [lindex $tails $chain] connect $previous
}
foreach net [dict keys $old_nets] {
  remove_unloaded_buffers $net
}

# REPORT
set report [open $report_dir/scan_order.rpt w]
report_line $report [format "%-6s %-8s %6s" chain clock flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops_in_chain [lindex $ordered $chain]
  report_line $report [format "%-6d %-8s %6d" $chain [dict get $domain [lindex $flops_in_chain 0]] [llength $flops_in_chain]]
}
report_line $report "synchronizer first stages  [dict size $first_stages]"
report_line $report "links within a leaf net     $leaf_links of $links"
report_line $report "links from a later leaf     $later_links"
report_line $report "links from an earlier leaf  [expr {$links - $leaf_links - $later_links}]"
report_line $report [format "stitching length   %.0f um" $chain_wire]
close $report
