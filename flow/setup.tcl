# PATHS
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set platform_dir $::env(PLATFORM_DIR)
file mkdir $report_dir

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_cells {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64 fakeregfile_128x64}

# Slow corner only: placement is timed at SS, 0.63 V, 100 C, and the SRAMs ship a typical view alone.
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                      SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach cell $macro_cells {
  lappend liberty_files $platform_dir/lib/NLDM/$cell.lib
}

# CELLS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
# Scan flops and clock gates stay free for sizing, since every flop is a scan flop by now.
# RVT is barred: at SS its buffers cost 45 to 65 ps a stage, and repairs placed them on
# paths into the SRAM write data. Flops and clock gates keep to LVT. The DC clock gates ask
# 75 to 85 ps of enable setup at SS against 45 ps for the others, and noc_req_ready reaches
# its clock gates on the tightest input path, so they are barred too.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R SDFH*_ASAP7_75t_SL ICG*_ASAP7_75t_SL ICG*DC_ASAP7*}

proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_libraries
}

proc write_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc report_line {file text} {
  puts $text
  puts $file $text
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# TIMING SCENES
# From the clock tree on, setup and hold are repaired in one session at SS (0.63 V, 100 C)
# and FF, and hold also in mode shift at FF. The derates of the constraints depend on the
# corner role, and set_timing_derate has no corner option, so each scene reads the
# constraints into a mode of its own with SIGNOFF_ROLE set for it.
set scenes {func_slow {func slow SS} func_fast {func fast FF} shift_fast {shift fast FF}}

proc corner_liberty_files {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach cell $::macro_cells {
    lappend files $::platform_dir/lib/NLDM/$cell.lib
  }
  return $files
}

proc read_constraints {} {
  foreach {scene setting} $::scenes {
    lassign $setting ::SIGNOFF_MODE ::SIGNOFF_ROLE
    read_sdc -mode $scene $::env(SDC_FILE)
  }
  unset ::SIGNOFF_MODE ::SIGNOFF_ROLE
}

proc load_scenes {stage} {
  read_db $::build_dir/$stage.odb
  set files {}
  foreach corner {SS FF} {
    lappend files {*}[corner_liberty_files $corner]
  }
  foreach file $files {
    if {![info exists read($file)]} {
      read_liberty $file
      set read($file) 1
    }
  }
  read_constraints
  foreach {scene setting} $::scenes {
    define_scene $scene -mode $scene -liberty [corner_liberty_files [lindex $setting 2]]
  }
  set ::scenes_loaded 1
}

proc report_scenes {file} {
  foreach {scene setting} $::scenes {
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      set total 0.0
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
      }
      report_line $file [format "%-10s %-5s worst %9s ps  total %11.1f ps" $scene $label $worst $total]
    }
  }
}

# The SRAM inputs take 15 ps of hold margin on top of the clock's 10 ps, because their only
# view is typical and they ask 50 ps of hold.
proc set_sram_hold_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name {clk wclk rclk} {
        if {[$inst findITerm $name] ne "NULL"} {
          lappend pins [get_pins "[$inst getName]/$name"]
        }
      }
    }
  }
  if {![info exists ::scenes_loaded]} {
    set_clock_uncertainty -hold 25 $pins
    return
  }
  foreach scene [dict keys $::scenes] {
    set_mode $scene
    set_clock_uncertainty -hold 25 $pins
  }
}

# CLOCK TRUNKS
# A trunk is a clock net above the final buffer stage: it is reached from a clock port
# through buffers, inverters and clock gates, and drives at least one such cell, whatever
# else it drives.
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

proc clock_trunks {} {
  set block [ord::get_db_block]
  set trunks {}
  set visited [dict create]
  set queue {}
  foreach port {clk reg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    set stages 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set next [tree_output $iterm]
      if {$next ne ""} {
        incr stages
        lappend queue $next
      }
    }
    if {$stages > 0} {
      lappend trunks $net
    }
  }
  return $trunks
}

# CLOCK DRIVER SIZING
# Repairs of slew and load leave clock nets alone. A clock net whose slowest pin is over the
# limit gets the next larger cell of its driver's kind, buffer or clock gate, for a few rounds.
# Trunks with routed wire below M5 that is not pin access, where both ends of a piece lie
# within 1.5 um of a pin of the net, as the clock layer report counts it.
proc trunks_off_clock_layers {} {
  set lowest [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
  set reach [expr {round(1.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set off {}
  foreach net [clock_trunks] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    set found 0
    while {!$found} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        set point {}
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point] == 2 && $next ne $point && [$layer getRoutingLevel] < $lowest} {
          set ends_at_pins 1
          foreach end [list $point $next] {
            lassign $end x y
            set near 0
            foreach box $pins {
              lassign $box x0 y0 x1 y1
              if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set near 1
                break
              }
            }
            set ends_at_pins [expr {$ends_at_pins && $near}]
          }
          set found [expr {!$ends_at_pins}]
        }
        set point $next
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
    }
    odb::delete_dbWireDecoder $decoder
    if {$found} {
      lappend off $net
    }
  }
  return $off
}

# Reroutes such trunks on their own against the finished signal wires, for two rounds at
# most, and returns the router's markers of the last round, written to DRC_FILE. A trunk
# drops to M4 where two of its own M6 pieces meet on neighbouring tracks among other trunks,
# because their cuts to M5 would stand too close. It is routed again without the doubled
# spacing of the trunk rule, which leaves the router room to join them on M5.
proc reroute_trunks_off_clock_layers {drc_file} {
  set markers 0
  for {set round 1} {$round <= 2} {incr round} {
    set off_layers [trunks_off_clock_layers]
    puts "trunk reroute round $round: [llength $off_layers] trunks below M5 [lmap net $off_layers {$net getName}]"
    if {[llength $off_layers] == 0} {
      break
    }
    global_route -start_incremental
    foreach net $off_layers {
      $net setNonDefaultRule NULL
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 \
      -first_nets [lmap net $off_layers {$net getName}] -verbose 1
    set handle [open $drc_file]
    set markers [regexp -all -line {^violation type:} [read $handle]]
    close $handle
  }
  set off_layers [trunks_off_clock_layers]
  puts "trunks below M5 after the reroute: [llength $off_layers] [lmap net $off_layers {$net getName}]"
  return $markers
}

proc upsize_clock_drivers {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
      }
      set driver ""
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      if {$driver eq "" || $worst <= $limit} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUF|ICG)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> kind drive suffix flavour]} {
        continue
      }
      for {set size [expr {$drive + 1}]} {$size <= 24} {incr size} {
        set larger ""
        foreach candidate [list ${kind}x$size$suffix$flavour ${kind}x$size$flavour ${kind}x${size}f$flavour] {
          if {[$db findMaster $candidate] ne "NULL" && ![is_dont_use $candidate]} {
            set larger $candidate
            break
          }
        }
        if {$larger ne ""} {
          replace_cell [$driver getName] $larger
          incr changed
          break
        }
      }
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  return $resized
}

proc is_dont_use {master} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# SCAN ENABLE REPAIR
# scan_en is held by case analysis in every mode, so the timer gives its nets no slew and the
# repair never builds a proper tree for it, and the setup repair takes its buffers out again
# as idle. Sign-off checks those slews all the same, so the case analysis is lifted while slew
# and load are repaired, which each stage does again after its setup repair.
proc hold_scan_enable {held} {
  set modes [expr {[info exists ::scenes_loaded] ? [dict keys $::scenes] : {{}}}]
  foreach mode $modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    if {$held} {
      set_case_analysis [expr {[string match shift* $mode] ? 1 : 0}] [get_ports scan_en]
    } else {
      unset_case_analysis [get_ports scan_en]
    }
  }
}

proc repair_design_with_scan_enable {args} {
  hold_scan_enable 0
  repair_design {*}$args
  hold_scan_enable 1
}

# Hold is repaired with every net behind noc_req_ready held, so that no hold buffer lands on a
# branch that the port's registers share. The repair had put buffers behind the side buffer of
# the port's control flops and at their data pins, which cost them up to 47 ps of setup at SS.
# The corner rounds pad those ends on their short branch instead.
proc repair_hold_around_ready {args} {
  set block [ord::get_db_block]
  set held {}
  foreach pin [get_fanout -from [get_ports noc_req_ready]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_timing -hold {*}$args
  foreach net $held {
    $net setDoNotTouch 0
  }
  return [llength $held]
}

# SCAN CHAINS
# Cell whose output drives the net, or the port that drives it, through buffers and
# inverters. Clock gates count as buffers of their clock when looking for a clock root.
proc net_source {net {through_gates 0}} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

proc port_domain {port} {
  if {$port in {rst_n por_n reg_rst_n}} {
    return async
  } elseif {[string match reg_* $port]} {
    return reg_clk
  }
  return clk
}

# A synchronizer's first stage takes its D from another domain, straight from a port or a
# flop. It may lead only into its second stage, so it never ends a chain.
proc synchronizer_first_stages {flops domain} {
  set first_stages [dict create]
  foreach inst $flops {
    lassign [net_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port"} {
      set source_domain [port_domain $source]
    } elseif {$kind eq "inst" && [dict exists $domain $source]} {
      set source_domain [dict get $domain $source]
    } else {
      continue
    }
    if {$source_domain ne [dict get $domain $inst]} {
      dict set first_stages $inst 1
    }
  }
  return $first_stages
}

# HOLD BUFFER RECOVERY
# Hold buffers placed against an earlier estimate, or for a short path that later repairs
# lengthened, can outlive their need and then slow the long paths that share their segment.
# Each hold buffer whose removal leaves every path through it the given hold slack, at the
# delay it has now, is taken out, one at a time, so that each decision sees the ones before.
proc remove_excess_hold_buffers {keep} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set removed 0
  foreach name $names {
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]] > 0} {
      continue
    }
    set slack [get_property $output slack_min]
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {$slack - $delay >= $keep} {
      remove_buffers $name
      incr removed
    }
  }
  return $removed
}

# ECO ROUNDS
# Cell, place and size of each instance, taken before a repair.
proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Only new and resized cells may move: every other placed cell is locked while the rows are
# legalized, and released afterwards. A net is then routed again when a cell on it is new,
# resized or moved. Returns the count of such cells and nets and the router's markers.
proc eco_legalize_and_route {before drc_file} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  connect_supplies
  # A cell given back its old master at its old place counts as unchanged and stays locked, and
  # it can overlap a neighbour that the repair moved in. The legalizer then runs once more with
  # every cell free to move.
  if {[catch {check_placement -verbose} message]} {
    puts "placement check failed with cells locked ($message), legalizing again with none locked"
    detailed_placement
    check_placement -verbose
  }

  set changed [dict create]
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed $net 1
      }
    }
  }
  foreach net [dict keys $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set first_nets {}
  foreach net [clock_trunks] {
    lappend first_nets [$net getName]
  }
  detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 \
    -first_nets $first_nets -verbose 1
  set handle [open $drc_file]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return [list $touched [dict size $changed] $markers]
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching input and the logic. Setup repair can take
# an input's port buffer out to save a stage, as it did on noc_req_ready at global route, so an
# input that meets anything but one buffer gets one again.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set first [[[[lindex $loads 0] getInst] getMaster] getName]
    if {[llength $loads] == 1 && [string match BUF* $first]} {
      continue
    }
    # Names without the port's brackets, which the parasitics of sign-off's power run can't match.
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [$net getName] \
      -buffer_name port_buffer -net_name port_buffer_net
    lappend added [$bterm getName]
  }
  puts "inputs buffered again: [llength $added] $added"
  return $added
}
