source [file join [file dirname [info script]] setup.tcl]
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)

# DATABASE AND TIMING
# The signed-off database of the frozen layout, with both corners and the shift mode, as the
# flow's own repairs read them.
read_db $start
set files {}
foreach corner {SS FF} {
  lappend files {*}[corner_liberty_files $corner]
}
foreach file [lsort -unique $files] {
  read_liberty $file
}
set ::clock_tree_built 1
read_constraints
foreach {scene setting} $::scenes {
  define_scene $scene -mode $scene -liberty [corner_liberty_files [lindex $setting 2]]
}
set ::scenes_loaded 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_sram_hold_margin
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $patch

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# The instance and its clones, which synthesis names with a numeric suffix.
proc find_with_clones {name} {
  set found [list [find_inst $name]]
  set plain [string map {\\ {}} $name]
  foreach inst [$::block getInsts] {
    set other [string map {\\ {}} [$inst getName]]
    if {[string match ${plain}_* $other] && [regexp {_\d+$} $other]} {
      lappend found $inst
    }
  }
  return $found
}

# SPARE CELLS
# Free spare cells by kind. A gate is free while its output is open, a flop while its data
# input is on its cluster's tie.
set free [dict create]
set tie_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie_lo$} [$inst getName] -> cluster]} {
    dict set tie_of $cluster [[$inst findITerm L] getNet]
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role] || [string match tie_* $role]} {
    continue
  }
  set kind [regsub {x.*$} [[$inst getMaster] getName] {}]
  if {$kind eq "SDFH"} {
    set kind FLOP
  } elseif {[string match BUFx4* [[$inst getMaster] getName]]} {
    set kind BUF4
  }
  set tie [dict get $tie_of $cluster]
  if {$kind eq "FLOP"} {
    set is_free [expr {[[$inst findITerm D] getNet] eq $tie}]
  } else {
    set output [[$inst findITerm Y] getNet]
    set is_free [expr {$output eq "NULL" || [llength [$output getITerms]] == 1}]
  }
  if {$is_free} {
    dict lappend free $kind [list $inst [center $inst] $cluster]
  }
}
set free_at_start [dict create]
dict for {kind cells} $free {
  dict set free_at_start $kind [llength $cells]
}

proc take_nearest {kind point} {
  if {![dict exists $::free $kind] || [llength [dict get $::free $kind]] == 0} {
    error "no free spare $kind left"
  }
  lassign $point x y
  set best -1
  set best_distance 1e9
  set index 0
  foreach entry [dict get $::free $kind] {
    lassign [lindex $entry 1] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex [dict get $::free $kind] $best]
  dict set ::free $kind [lreplace [dict get $::free $kind] $best $best]
  return $entry
}

proc give_back {kind entry} {
  dict lappend ::free $kind $entry
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# SINKS AND TAPS
set sink_pins {}
set anchor_points {}
foreach {sink signal} $eco_sinks {
  lassign $sink pin name
  if {![string match @* $name]} {
    foreach inst [find_with_clones $name] {
      lappend sink_pins [list $inst D $signal]
      lappend anchor_points [center $inst]
    }
  }
}

# Flops go to the spare flops nearest the read register.
set flop_of [dict create]
set anchor [centroid $anchor_points]
foreach flop $eco_flops {
  lassign [take_nearest FLOP $anchor] inst place cluster
  dict set flop_of $flop $inst
}
foreach {sink signal} $eco_sinks {
  lassign $sink pin name
  if {[string match @* $name]} {
    lappend sink_pins [list [dict get $flop_of [string range $name 1 end]] D $signal]
  }
}

set signal_net [dict create]
set signal_place [dict create]
foreach {signal tap} $eco_taps {
  lassign $tap pin name
  set inst [expr {[string match @* $name] ? [dict get $flop_of [string range $name 1 end]] : [find_inst $name]}]
  set net [[$inst findITerm [string toupper $pin]] getNet]
  if {$net eq "NULL"} {
    error "tap $signal: [$inst getName]/[string toupper $pin] is on no net"
  }
  dict set signal_net $signal $net
  dict set signal_place $signal [center $inst]
}

# GATE PLACES
# Each gate takes the free spare of its kind nearest the centre of the pins that it joins,
# first from its inputs and its sinks, then again with its loads placed.
set gate_kind [dict create]
set gate_inputs [dict create]
foreach {gate kind pins} $eco_gates {
  dict set gate_kind $gate $kind
  dict set gate_inputs $gate $pins
}
set loads_of [dict create]
dict for {gate pins} $gate_inputs {
  foreach {pin signal} $pins {
    dict lappend loads_of $signal $gate
  }
}
set sink_places [dict create]
foreach sink $sink_pins {
  lassign $sink inst pin signal
  dict lappend sink_places $signal [center $inst]
}

set assigned [dict create]
foreach pass {1 2} {
  dict for {gate entry} $assigned {
    give_back [dict get $gate_kind $gate] $entry
  }
  set previous $assigned
  set assigned [dict create]
  foreach {gate kind pins} $eco_gates {
    set points {}
    foreach {pin signal} $pins {
      if {[dict exists $assigned $signal]} {
        lappend points [lindex [dict get $assigned $signal] 1]
      } elseif {[dict exists $signal_place $signal]} {
        lappend points [dict get $signal_place $signal]
      } elseif {[dict exists $previous $signal]} {
        lappend points [lindex [dict get $previous $signal] 1]
      }
    }
    if {[dict exists $sink_places $gate]} {
      lappend points {*}[dict get $sink_places $gate]
    }
    if {$pass == 2 && [dict exists $loads_of $gate]} {
      foreach load [dict get $loads_of $gate] {
        if {[dict exists $previous $load]} {
          lappend points [lindex [dict get $previous $load] 1]
        }
      }
    }
    dict set assigned $gate [take_nearest $kind [centroid $points]]
  }
}

# REWIRE
# Used spares leave their tie. The router's incremental session follows the changes.
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched $net 1
  }
}
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      [$iterm getNet] setDoNotTouch 0
      lappend ::released_nets [$iterm getNet]
    }
  }
}
set released_nets {}

dict for {gate entry} $assigned {
  set inst [lindex $entry 0]
  release $inst
  set net [odb::dbNet_create $block eco_$gate]
  [$inst findITerm Y] connect $net
  dict set signal_net $gate $net
  touch $net
}
dict for {flop inst} $flop_of {
  release $inst
}
dict for {gate entry} $assigned {
  set inst [lindex $entry 0]
  foreach {pin signal} [dict get $gate_inputs $gate] {
    if {![dict exists $signal_net $signal]} {
      error "gate $gate: no signal $signal"
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signal_net $signal]
    touch [dict get $signal_net $signal]
  }
}
foreach sink $sink_pins {
  lassign $sink inst pin signal
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $signal_net $signal]
  touch [dict get $signal_net $signal]
}

# The ties keep their remaining spares dont_touch, and the used gates are held too, so that
# nothing later resizes them.
foreach net $released_nets {
  $net setDoNotTouch 1
}
dict for {gate entry} $assigned {
  [lindex $entry 0] setDoNotTouch 1
}

# ROUTE
# Only the nets whose pins changed lose their wires. Cells stay where they are, fill too, and
# signals stay on M2 to M7, so M8, M9 and their vias are not touched.
proc route_touched {drc_file} {
  foreach net [dict keys $::touched] {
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
  return $markers
}
set markers [route_touched $report_dir/eco_metal_drc.rpt]
set trunk_markers [reroute_trunks_off_clock_layers $report_dir/eco_metal_trunks_drc.rpt]

# SLEW
# The patch's x1 gates and the flops that it taps drive wires of up to 60 um, which pass the
# 70 ps transition limit at SS. A net of the patch whose slowest pin passes 50 ps gets the
# nearest free BUFx4 spare beside its driver, which then drives every load that the patch
# added, for up to four rounds. The loads that a tapped flop had before stay on its own net.
proc patch_instances {} {
  set instances [dict create]
  dict for {gate entry} $::assigned {
    dict set instances [lindex $entry 0] 1
  }
  dict for {flop inst} $::flop_of {
    dict set instances $inst 1
  }
  foreach name [concat $::hold_buffers $::slew_buffers] {
    dict set instances [$::block findInst $name] 1
  }
  return $instances
}

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set hold_buffers {}
set slew_buffers {}
set slew_report {}
set buffered [dict create]
for {set round 0} {$round < 2} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set instances [patch_instances]
  set nets [dict create]
  dict for {inst flag} $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        dict set nets $net 1
      }
    }
  }
  set slow {}
  foreach net [dict keys $nets] {
    set slew [worst_slew $net]
    if {$slew > 55.0} {
      lappend slow [list $net $slew]
    }
  }
  if {[llength $slow] == 0} {
    break
  }
  global_route -start_incremental
  set ::touched [dict create]
  foreach item $slow {
    lassign $item net slew
    set driver ""
    set moved {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[dict exists $instances [$iterm getInst]] && [lsearch -exact $slew_buffers [[$iterm getInst] getName]] < 0} {
        lappend moved $iterm
      }
    }
    if {$driver eq "" || [llength $moved] == 0} {
      continue
    }
    # A net is buffered once, and a buffer's own net is not buffered again.
    if {[dict exists $buffered [$net getName]] || [lsearch -exact $slew_buffers [$driver getName]] >= 0} {
      lappend slew_report [format "%s %.1f ps left" [$net getName] $slew]
      continue
    }
    dict set buffered [$net getName] 1
    # Only a spare within 12 um of the driver serves; a farther one adds more wire than it saves.
    set buffer ""
    foreach kind {BUF4 BUF} {
      if {![dict exists $::free $kind] || [llength [dict get $::free $kind]] == 0} {
        continue
      }
      set entry [take_nearest $kind [center $driver]]
      lassign [lindex $entry 1] bx by
      lassign [center $driver] dx dy
      if {abs($bx - $dx) + abs($by - $dy) <= 12.0} {
        set buffer [lindex $entry 0]
        break
      }
      give_back $kind $entry
    }
    if {$buffer eq ""} {
      lappend slew_report [format "%s %.1f ps left: no spare buffer within 12 um of its driver" [$net getName] $slew]
      continue
    }
    release $buffer
    set new_net [odb::dbNet_create $block eco_slew_[llength $slew_buffers]]
    touch $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach iterm $moved {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $new_net
      $load setDoNotTouch $held
    }
    touch $new_net
    $buffer setDoNotTouch 1
    lappend slew_buffers [$buffer getName]
    lappend slew_report [format "%s %.1f ps, %d loads to %s" [$net getName] $slew [llength $moved] [$buffer getName]]
  }
  foreach net $released_nets {
    $net setDoNotTouch 1
  }
  set markers [route_touched $report_dir/eco_metal_slew_drc.rpt]
  set trunk_markers [reroute_trunks_off_clock_layers $report_dir/eco_metal_trunks_drc.rpt]
}

# HOLD
# An end of the patch that misses hold at either corner gets the nearest free spare buffer at
# its pin, for up to three rounds. Setup is reported and not repaired: no cell can be sized.
proc patch_ends {} {
  set ends {}
  foreach sink $::sink_pins {
    lassign $sink inst pin signal
    lappend ends "[$inst getName]/$pin"
  }
  return $ends
}
for {set round 0} {$round < 3} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set missing {}
  foreach end [patch_ends] {
    set pin [get_pins $end]
    foreach scene [dict keys $::scenes] {
      set paths [find_timing_paths -path_delay min -to $pin -scenes $scene -group_path_count 1]
      if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 5.0} {
        lappend missing $end
        break
      }
    }
  }
  if {[llength $missing] == 0} {
    break
  }
  global_route -start_incremental
  set ::touched [dict create]
  foreach end $missing {
    lassign [split $end /] name pin
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    lassign [take_nearest BUF [center $inst]] buffer
    release $buffer
    set net [odb::dbNet_create $block eco_hold_[llength $hold_buffers]]
    set old [$iterm getNet]
    touch $old
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    touch $net
    $buffer setDoNotTouch 1
    lappend hold_buffers [$buffer getName]
  }
  foreach net $released_nets {
    $net setDoNotTouch 1
  }
  set markers [route_touched $report_dir/eco_metal_hold_drc.rpt]
  set trunk_markers [reroute_trunks_off_clock_layers $report_dir/eco_metal_trunks_drc.rpt]
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells $filler_cells $build_dir/final.v

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set report [open $report_dir/eco_metal.rpt w]
set used [dict create]
dict for {gate entry} $assigned {
  dict incr used [dict get $gate_kind $gate]
}
dict incr used FLOP [llength $eco_flops]
foreach name [concat $hold_buffers $slew_buffers] {
  dict incr used [expr {[string match BUFx4* [[[$block findInst $name] getMaster] getName]] ? "BUF4" : "BUF"}]
}
report_line $report [format "%-6s %5s %5s" kind used free]
dict for {kind count} [lsort -stride 2 $used] {
  report_line $report [format "%-6s %5d %5d" $kind $count [dict get $free_at_start $kind]]
}
set clusters [dict create]
dict for {gate entry} $assigned {
  dict incr clusters [lindex $entry 2]
}
report_line $report "gates [dict size $assigned], flops [llength $eco_flops], hold buffers [llength $hold_buffers], slew buffers [llength $slew_buffers], clusters [dict size $clusters]"
dict for {gate entry} $assigned {
  lassign $entry inst place
  report_line $report [format "  %-10s %-5s %-22s at %6.1f %6.1f um" $gate [dict get $gate_kind $gate] [$inst getName] {*}$place]
}
dict for {flop inst} $flop_of {
  report_line $report [format "  %-10s %-5s %-22s at %6.1f %6.1f um" $flop FLOP [$inst getName] {*}[center $inst]]
}
report_line $report "hold buffers: $hold_buffers"
report_line $report "slew buffers: [llength $slew_buffers]"
foreach line $slew_report {
  report_line $report "  $line"
}
set slow_left 0
dict for {inst flag} [patch_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [worst_slew $net] > 60.0} {
      incr slow_left
      report_line $report [format "  slew left %.1f ps on %s" [worst_slew $net] [$net getName]]
    }
  }
}
report_line $report "router markers: $markers, after the trunk reroute: $trunk_markers"
report_scenes $report
foreach end [patch_ends] {
  set line [format "  %-36s" $end]
  foreach scene {func_slow func_fast} {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -to [get_pins $end] -scenes $scene -group_path_count 1]
      append line [format " %s %s %7.1f" $scene $side [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]]
    }
  }
  report_line $report $line
}
close $report
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -through [get_nets eco_le5] >> $report_dir/eco_metal.rpt
