source [file join [file dirname [info script]] setup.tcl]
load_stage spares

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set chain_buffer BUFx2_ASAP7_75t_L

# DOMAINS
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [net_source [[$inst findITerm CLK] getNet] 1] kind root
    if {$kind ne "port" || $root ni {clk reg_clk}} {
      error "scan flop [$inst getName] has no clock from clk or reg_clk"
    }
    lappend flops $inst
    dict set domain $inst $root
  }
}

set first_stages [synchronizer_first_stages $flops $domain]

# ORDER BY LOCATION
# Flops are walked in a serpentine over horizontal bands and the walk is cut into chains of
# equal length, so that every chain stays in a band or two.
set band [expr {10.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_flops {}
set register_flops {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "clk"} {
    lappend core_flops $inst
  } else {
    lappend register_flops $inst
  }
}
# Chains 0 to 14 take the clk flops and chain 15 the reg_clk flops.
set chains {}
set walk [serpentine $core_flops $band]
set core_chains [expr {$chain_count - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $walk] / $core_chains}]
  set last [expr {($chain + 1) * [llength $walk] / $core_chains - 1}]
  lappend chains [lrange $walk $first $last]
}
lappend chains [serpentine $register_flops $band]

set ordered {}
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "an empty scan chain"
  }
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

# Removes the tie or buffer that drove a scan output before stitching.
proc remove_unloaded {net} {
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
  set inputs {}
  if {$driver ne "" && ![[$driver getMaster] isBlock]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$inst getName]__qn"]
  }
  return [$iterm getNet]
}

# STITCH
set chain_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops_in_chain [lindex $ordered $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  set in_buffer [odb::dbInst_create $block [$db findMaster $chain_buffer] "scan_in_buffer_$chain"]
  set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  [$in_buffer findITerm Y] connect $in_net
  lassign [[lindex $flops_in_chain 0] getLocation] x y
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED

  set previous $in_net
  set previous_inst ""
  foreach inst $flops_in_chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    if {$previous_inst ne ""} {
      lassign [$previous_inst getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set chain_wire [expr {$chain_wire + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
    }
    set previous_inst $inst
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $old_net
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster $chain_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [$previous_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
connect_supplies

# REPORT
set report [open $report_dir/scan_stitch.rpt w]
report_line $report [format "%-6s %-8s %6s" chain clock flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops_in_chain [lindex $ordered $chain]
  report_line $report [format "%-6d %-8s %6d" $chain [dict get $domain [lindex $flops_in_chain 0]] [llength $flops_in_chain]]
}
report_line $report "synchronizer first stages  [dict size $first_stages]"
report_line $report [format "stitching length   %.0f um" $chain_wire]
close $report

write_stage scan_stitch
