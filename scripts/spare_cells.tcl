set database $::env(SPARE_DB)
set reach_limit [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : 15.0}]
set used_limit [expr {[info exists ::env(SPARE_USED_MAX)] ? $::env(SPARE_USED_MAX) : 0}]
read_db $database

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# FAULTS
# SPARE_BREAK plants, in the loaded copy only, one input of a spare gate cut from its tie, the
# output of another loading a flop's data pin, and a missing gate.
if {[info exists ::env(SPARE_BREAK)]} {
  set cut [$block findInst spare_3_nand2]
  set loaded [$block findInst spare_5_nor2]
  set removed [$block findInst spare_7_xor2]
  set victim [$block findInst spare_6_flop]
  if {$cut eq "NULL" || $loaded eq "NULL" || $removed eq "NULL" || $victim eq "NULL"} {
    error "no spare cells to break"
  }
  foreach inst [list $cut $loaded $removed $victim] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  [$cut findITerm A] disconnect
  set net [odb::dbNet_create $block planted_spare_load]
  [$victim findITerm D] disconnect
  [$victim findITerm D] connect $net
  [$loaded findITerm Y] connect $net
  odb::dbInst_destroy $removed
}

# SPARE CELLS
# Every spare cell is named spare_CLUSTER_ROLE.
set expected {tie_lo TIELOx1 tie_hi TIEHIx1 inv_0 INVx1 inv_1 INVx1 nand2 NAND2x1 nor2 NOR2x1
  aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 xor2 XOR2x1 xnor2 XNOR2x1 buf2 BUFx2 buf4 BUFx4 flop SDFH}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role]} {
    dict set clusters $cluster $role $inst
  }
}
if {[dict size $clusters] == 0} {
  fail "no spare cells in $database"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads {net skip} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $skip} {
      incr count
    }
  }
  return $count
}

# Clock root of a net through buffers and inverters, as the tree builds it.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [driver $net]
    if {$inst eq "" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set kinds [dict create]
set used_cells {}
set points {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach {role cell} $expected {
    if {![dict exists $members $role]} {
      fail "cluster $cluster has no $role"
      continue
    }
    set inst [dict get $members $role]
    set master [[$inst getMaster] getName]
    if {![string match ${cell}*_ASAP7_75t_L $master]} {
      fail "[$inst getName] is $master, not an LVT $cell"
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set tie [dict get $members tie_lo]
    set tie_net [[$tie findITerm L] getNet]

    if {$role eq "flop"} {
      # Flops: clocked by clk, on scan_en, in a chain; unused ones keep the tied data input.
      if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk"} {
        fail "[$inst getName] is not clocked from clk"
      }
      foreach pin {SE SI} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          fail "[$inst getName] has nothing on $pin"
        }
      }
      set used [expr {[[$inst findITerm D] getNet] ne $tie_net}]
    } elseif {$role in {tie_lo tie_hi}} {
      # Ties: dont_touch always. A tie-high cell counts as used once a change loads it.
      if {![$inst isDoNotTouch]} {
        fail "[$inst getName] is not dont_touch"
      }
      set output [[$inst findITerm [expr {$role eq "tie_lo" ? "L" : "H"}]] getNet]
      set used [expr {$role eq "tie_hi" && $output ne "NULL" && [loads $output $inst] > 0}]
    } else {
      # Gates: an unused gate has every input on its cluster's tie and its output open.
      set output ""
      set tied 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
          if {[$iterm getNet] eq "NULL"} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
            set tied 0
          } elseif {[$iterm getNet] ne $tie_net} {
            set tied 0
          }
        }
      }
      set used [expr {$output ne "NULL" && $output ne "" && [loads $output $inst] > 0}]
      if {!$used && !$tied} {
        fail "[$inst getName] drives nothing but has an input off its tie"
      }
      if {!$used && ![$inst isDoNotTouch]} {
        fail "[$inst getName] is unused and not dont_touch"
      }
    }
    dict incr kinds $role,[expr {$used ? "used" : "unused"}]
    if {$used} {
      lappend used_cells [$inst getName]
    }
  }
  set count [expr {[llength $expected] / 2}]
  lappend points [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $cluster]
}

# REGION
# A cluster belongs to the unit with the most cells within 10 um of its centre.
set units {u_regs u_reg_bridge u_zone_alloc u_window u_hold_queue u_map_pipe u_intake u_reorder u_map_pipe.u_dispatch
  u_map_pipe.u_gc_port u_map_pipe.u_noc_if}
set bin 10.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set unit ""
  foreach candidate $units {
    if {[string match $candidate.* $name] || [string match $candidate/* $name]} {
      set unit $candidate
    }
  }
  if {$unit eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr {int($x / $dbu / $bin)}],[expr {int($y / $dbu / $bin)}]
  dict incr unit_bins($key) $unit
}
set regions [dict create]
foreach point $points {
  lassign $point x y cluster
  set counts [dict create]
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key [expr {int($x / $bin) + $dx}],[expr {int($y / $bin) + $dy}]
      if {[info exists unit_bins($key)]} {
        dict for {unit cells} $unit_bins($key) {
          dict incr counts $unit $cells
        }
      }
    }
  }
  set best "no unit"
  set most 0
  dict for {unit cells} $counts {
    if {$cells > $most} {
      set best $unit
      set most $cells
    }
  }
  dict incr regions $best
}

# REACH
# Sample points every 2 um along every fourth row; the rows are the standard-cell area.
set worst 0.0
set worst_at {}
set samples 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {int(round([$box yMin] / double($dbu) / 0.27)) % 4 != 0} {
    continue
  }
  for {set x [expr {[$box xMin] / double($dbu) + 1.0}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 2.0}]} {
    set nearest 1e9
    foreach point $points {
      lassign $point px py
      set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $x $y]
    }
    incr samples
  }
}
if {$samples == 0} {
  fail "no rows to sample"
}

# REPORT
puts "database         $database"
puts "spare clusters   [dict size $clusters]"
puts [format "%-8s %7s %7s" cell unused used]
foreach {role cell} $expected {
  set unused [expr {[dict exists $kinds $role,unused] ? [dict get $kinds $role,unused] : 0}]
  set used [expr {[dict exists $kinds $role,used] ? [dict get $kinds $role,used] : 0}]
  puts [format "%-8s %7d %7d" $role $unused $used]
}
puts "clusters by unit"
foreach unit [lsort [dict keys $regions]] {
  puts [format "  %-24s %3d" $unit [dict get $regions $unit]]
}
puts "used spare cells [llength $used_cells] $used_cells"
if {[llength $used_cells] > $used_limit} {
  fail "[llength $used_cells] spare cells used, at most $used_limit allowed"
}
puts [format "farthest row point from a cluster %.1f um at %.1f %.1f, of %d points" $worst {*}$worst_at $samples]
if {$worst > $reach_limit} {
  fail [format "reach %.1f um over %.1f um" $worst $reach_limit]
}
if {$failures == 0} {
  puts "PASS spare cells"
} else {
  puts "FAIL spare cells: $failures faults"
  exit 1
}
