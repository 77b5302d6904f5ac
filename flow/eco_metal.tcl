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

# The frozen layout's own parasitics give the load that a tapped net already carries.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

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

# The OR of two flops' QN nets as the design already makes it: the two-input gates that both
# reach through buffers and inverters, and the buffer tree behind them. The tree net of the
# true polarity whose driver is nearest the point serves.
proc reach_through_buffers {net polarity name} {
  upvar #0 $name reached
  if {[info exists reached($net)]} {
    return
  }
  set reached($net) $polarity
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        reach_through_buffers $output [expr {[string match INV* $master] ? !$polarity : $polarity}] $name
      }
    }
  }
}

# The nets that carry a net's value through buffers and inverter pairs, each with its driver.
proc tree_sources {net polarity} {
  global tree_reached
  array unset tree_reached
  reach_through_buffers $net $polarity tree_reached
  set sources {}
  foreach other [lsort [array names tree_reached]] {
    if {!$tree_reached($other)} {
      continue
    }
    foreach iterm [$other getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend sources [list $other [$iterm getInst]]
      }
    }
  }
  return $sources
}

proc or_tree_sources {first second} {
  global or_first or_second
  array unset or_first
  array unset or_second
  reach_through_buffers [[[find_inst $first] findITerm QN] getNet] 1 or_first
  reach_through_buffers [[[find_inst $second] findITerm QN] getNet] 1 or_second
  set trees [dict create]
  foreach net [array names or_first] {
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $trees $gate]} {
        continue
      }
      set inputs {}
      foreach other [$gate getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs [$other getNet]
        }
      }
      if {[llength $inputs] != 2} {
        continue
      }
      lassign $inputs a b
      foreach {x y} [list $a $b $b $a] {
        if {![info exists or_first($x)] || ![info exists or_second($y)] || $or_first($x) != $or_second($y)} {
          continue
        }
        # OR2 and NOR2 of the true nets, NAND2 and AND2 of the inverted ones.
        set kind [regsub {x.*$} [[$gate getMaster] getName] {}]
        set polarity [expr {$or_first($x) ? [dict get {OR2 1 NOR2 0} $kind] : [dict get {NAND2 1 AND2 0} $kind]}]
        if {[catch {set polarity}] == 0} {
          dict set trees $gate $polarity
        }
      }
    }
  }
  if {[dict size $trees] == 0} {
    error "no gate makes the OR of $first and $second"
  }
  set sources {}
  dict for {gate polarity} $trees {
    lappend sources {*}[tree_sources [[$gate findITerm Y] getNet] $polarity]
  }
  return $sources
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# Load in fF of a net of the frozen layout, wire and pins.
proc net_load {net} {
  return [expr {[sta::Net_capacitance [sta::find_net [$net getName]] [sta::cmd_scene] max] * 1e15}]
}

# TRANSITION MODEL
# Output transition at SS as a + b * load (ps, fF), read off the kit's Liberty tables at 40 ps
# input transition between 2 and 6 fF. The spare kinds first, then design cells by drive.
set drive_table {
  INV {13.0 10.4} NAND2 {17.5 10.7} NOR2 {15.8 10.1} AOI21 {18.3 10.2} OAI21 {18.9 10.3}
  AOI22 {21.9 10.3} XOR2 {17.0 10.4} XNOR2 {19.1 10.2} BUF {7.3 5.4} BUF4 {10.5 2.7}
}
proc drive_of {master} {
  if {[regexp {x(\d+)} $master -> strength]} {
    if {$strength >= 4} {
      return {10.5 2.7}
    } elseif {$strength == 3} {
      return {12.5 3.6}
    } elseif {$strength == 2} {
      return {20.0 5.2}
    }
  }
  return {17.0 10.9}
}

# Input pin load in fF by spare kind, and for a flop's D pin, and wire load in fF per um.
set pin_load {INV 0.6 NAND2 1.0 NOR2 1.0 AOI21 1.0 OAI21 1.1 AOI22 1.1 XOR2 1.5 XNOR2 1.5 BUF 0.5 BUF4 0.5 D 0.55}
set wire_load 0.16

# A tap of a design flop can be taken from its QN net or from any buffer of the same value
# behind it, whichever gives the patch gates that read it the lowest transition. A spare
# flop's QN and a D pin's net are taken as they are.
set signal_net [dict create]
set signal_place [dict create]
set tap_sources [dict create]
foreach {signal tap} $eco_taps {
  lassign $tap pin name second
  if {$pin eq "or_tree"} {
    set sources [or_tree_sources $name $second]
  } elseif {[string match @* $name]} {
    set inst [dict get $flop_of [string range $name 1 end]]
    set sources [list [list [[$inst findITerm QN] getNet] $inst]]
  } else {
    set inst [find_inst $name]
    set net [[$inst findITerm [string toupper $pin]] getNet]
    if {$net eq "NULL"} {
      error "tap $signal: $tap is on no net"
    }
    # A D pin's net leaves the flop for the patch, so its wire starts at the old driver.
    if {$pin eq "d"} {
      set inst [net_driver $net]
    }
    set sources [list [list $net $inst]]
    if {$pin eq "qn"} {
      # An x1 buffer or inverter is no stronger than the flop itself.
      foreach source [tree_sources $net 1] {
        if {[regexp {x(\d+)} [[[lindex $source 1] getMaster] getName] -> drive] && $drive >= 2 && [lindex $source 0] ne $net} {
          lappend sources $source
        }
      }
    }
  }
  if {[llength $sources] == 0} {
    error "tap $signal: $tap has no net"
  }
  set places {}
  foreach source $sources {
    lassign $source net inst
    set present 0.0
    if {$pin eq "qn" && ![string match @* $name]} {
      set present [net_load $net]
    }
    lappend places [list $net $inst [center $inst] [drive_of [[$inst getMaster] getName]] $present]
  }
  dict set tap_sources $signal $places
  lassign [lindex $places 0] net inst place
  dict set signal_net $signal $net
  dict set signal_place $signal $place
}

# The source of a tap that gives the lowest transition into the points, by the model below.
proc best_source {signal points} {
  set best ""
  set best_slew 1e9
  foreach source [dict get $::tap_sources $signal] {
    lassign $source net inst place drive present
    set slew [net_slew [concat [list $place] $points] $drive $present 0.0]
    if {$slew < $best_slew} {
      set best $source
      set best_slew $slew
    }
  }
  return $best
}

# GATE PLACES
# A gate of the patch can take a spare of another kind with its extra inputs on the cluster's
# tie-low or tie-high cell: a NAND2 as an AOI21 with B low, a NOR2 as an AOI21 with A2 high, an
# inverter as any two-input gate. Each option gives the spare's pin for each of the gate's
# pins and the spare's pins that go high, and costs a little, so that a gate keeps its own
# kind where that is as near.
set spare_options {
  INV {
    {INV {A A} {} 0.0} {NAND2 {A A} {B} 1.0} {NOR2 {A A} {} 1.0} {XNOR2 {A A} {} 1.0}
    {XOR2 {A A} {B} 1.0} {AOI21 {A A1} {A2} 1.5} {OAI21 {A A1} {B} 1.5} {AOI22 {A A1} {A2} 2.0}
  }
  NAND2 {
    {NAND2 {A A B B} {} 0.0} {AOI21 {A A1 B A2} {} 1.0} {OAI21 {A A1 B B} {} 1.0}
    {AOI22 {A A1 B A2} {} 1.5}
  }
  NOR2 {
    {NOR2 {A A B B} {} 0.0} {AOI21 {A A1 B B} {A2} 1.0} {OAI21 {A A1 B A2} {B} 1.0}
    {AOI22 {A A1 B B1} {A2 B2} 1.5}
  }
  AOI21 {{AOI21 {A1 A1 A2 A2 B B} {} 0.0} {AOI22 {A1 A1 A2 A2 B B1} {B2} 1.0}}
  OAI21 {{OAI21 {A1 A1 A2 A2 B B} {} 0.0}}
  AOI22 {{AOI22 {A1 A1 A2 A2 B1 B1 B2 B2} {} 0.0}}
  XOR2 {{XOR2 {A A B B} {} 0.0}}
  BUF4 {{BUF4 {A A} {} 0.0} {BUF {A A} {} 3.0}}
  TAPBUF {{BUF4 {A A} {} 0.0} {BUF {A A} {} 0.0} {WIRE {A A} {} 0.0}}
}

set gate_kind [dict create]
set gate_inputs [dict create]
foreach {gate kind pins} $eco_gates {
  dict set gate_kind $gate $kind
  dict set gate_inputs $gate $pins
}
set sink_places [dict create]
foreach sink $sink_pins {
  lassign $sink inst pin signal
  dict lappend sink_places $signal [center $inst]
}

# A signal that goes to four gates or more reaches the bits of the mark in six clusters, which
# an x1 gate can't drive. A spare BUFx4 between the signal and its loads drives them.
set load_count [dict create]
dict for {gate pins} $gate_inputs {
  foreach {pin signal} $pins {
    dict incr load_count $signal
  }
}
set broadcast {}
dict for {signal count} $load_count {
  if {$count >= 3 && ![dict exists $sink_places $signal]} {
    lappend broadcast $signal
  }
}
set patch_gates {}
foreach {gate kind pins} $eco_gates {
  foreach {pin signal} $pins {
    if {$signal in $broadcast} {
      dict set gate_inputs $gate [dict replace [dict get $gate_inputs $gate] $pin ${signal}_buffer]
    }
  }
}
foreach signal $broadcast {
  if {[dict exists $signal_net $signal]} {
    lappend patch_gates ${signal}_buffer
  }
}
foreach {gate kind pins} $eco_gates {
  lappend patch_gates $gate
  if {$gate in $broadcast} {
    lappend patch_gates ${gate}_buffer
  }
}
foreach signal $broadcast {
  dict set gate_kind ${signal}_buffer BUF4
  dict set gate_inputs ${signal}_buffer [list A $signal]
}

# A design flop that the patch taps already drives its own loads. A spare buffer beside it can
# take the patch's loads, or else the flop drives them itself; placement chooses, with the
# flop's own place standing for the second choice.
set tap_buffers {}
foreach {signal tap} $eco_taps {
  lassign $tap pin name
  if {$pin ne "qn" || [string match @* $name] || $signal in $broadcast || ![dict exists $load_count $signal]} {
    continue
  }
  dict for {gate pins} $gate_inputs {
    foreach {pin input} $pins {
      if {$input eq $signal} {
        dict set gate_inputs $gate [dict replace [dict get $gate_inputs $gate] $pin ${signal}_tap]
      }
    }
  }
  dict set gate_kind ${signal}_tap TAPBUF
  dict set gate_inputs ${signal}_tap [list A $signal]
  lappend tap_buffers ${signal}_tap
}
set patch_gates [concat $tap_buffers $patch_gates]
set loads_of [dict create]
dict for {gate pins} $gate_inputs {
  foreach {pin signal} $pins {
    dict lappend loads_of $signal $gate
  }
}

# Slots: every free spare gate within 40 um of the read register.
set slots {}
foreach kind {INV NAND2 NOR2 AOI21 OAI21 AOI22 XOR2 XNOR2 BUF4 BUF} {
  if {![dict exists $free $kind]} {
    continue
  }
  foreach entry [dict get $free $kind] {
    lassign [lindex $entry 1] x y
    if {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) <= 40.0} {
      lappend slots [list $kind {*}$entry]
    }
  }
}
# Spare buffers beside a tapped flop serve too, however far it sits from the read register, so
# that a tap can be buffered where it starts. On a layout whose register port bridge spread
# over 120 um, eight taps came from flops 60 to 100 um east of every slot, and their flops
# drove that wire at 145 to 170 ps.
set slot_names [dict create]
foreach slot $slots {
  dict set slot_names [lindex $slot 1] 1
}
foreach gate $tap_buffers {
  lassign [dict get $signal_place [string range $gate 0 end-4]] tap_x tap_y
  foreach kind {BUF4 BUF} {
    foreach entry [dict get $free $kind] {
      lassign [lindex $entry 1] x y
      if {![dict exists $slot_names [lindex $entry 0]] && abs($x - $tap_x) + abs($y - $tap_y) <= 15.0} {
        lappend slots [list $kind {*}$entry]
        dict set slot_names [lindex $entry 0] 1
      }
    }
  }
}
foreach gate $tap_buffers {
  set signal [string range $gate 0 end-4]
  set wire_slot($gate) [llength $slots]
  lappend slots [list WIRE NULL [dict get $signal_place $signal] -1]
}
set slot_count [llength $slots]
for {set index 0} {$index < $slot_count} {incr index} {
  set slot_place($index) [lindex $slots $index 2]
  set slot_owner($index) ""
}

# The option of a gate kind on a spare kind, or -1.
proc option_for {kind spare_kind} {
  set index 0
  foreach option [dict get $::spare_options $kind] {
    if {[lindex $option 0] eq $spare_kind} {
      return $index
    }
    incr index
  }
  return -1
}

# A net costs its wire and the excess of its estimated transition at SS over 55 ps, which
# leaves room below the 70 ps limit for the model's error. The load is the wire, 0.7 of the
# distances from the centre where more than two pins meet, the pins and, on a tapped net,
# what the net already carried in the frozen layout.
set slew_knee 55.0

proc net_slew {points drive present pins} {
  lassign [centroid $points] cx cy
  set length 0.0
  foreach point $points {
    lassign $point x y
    set length [expr {$length + abs($x - $cx) + abs($y - $cy)}]
  }
  if {[llength $points] > 2} {
    set length [expr {0.7 * $length}]
  }
  lassign $drive offset slope
  set ::net_length $length
  return [expr {$offset + $slope * ($present + $::wire_load * $length + $pins)}]
}

proc slot_kind {gate} {
  return [lindex $::slots $::gate_slot($gate) 0]
}

# The points and pin load of what a signal drives. A tap driven by its flop stands for no load
# of its own: its loads are those of the signal it carries.
proc signal_loads {signal} {
  global gate_slot slot_place
  set points {}
  set pins 0.0
  if {[dict exists $::loads_of $signal]} {
    foreach load [dict get $::loads_of $signal] {
      if {[slot_kind $load] eq "WIRE"} {
        continue
      }
      lappend points $slot_place($gate_slot($load))
      set pins [expr {$pins + [dict get $::pin_load [slot_kind $load]]}]
    }
  }
  if {[dict exists $::sink_places $signal]} {
    foreach point [dict get $::sink_places $signal] {
      lappend points $point
      set pins [expr {$pins + [dict get $::pin_load D]}]
    }
  }
  return [list $points $pins]
}

proc signal_slew {signal} {
  global gate_slot slot_place
  lassign [signal_loads $signal] points pins
  if {[llength $points] == 0} {
    set ::net_length 0.0
    return 0.0
  }
  if {[info exists gate_slot($signal)] && [slot_kind $signal] ne "WIRE"} {
    set source [list {} {} $slot_place($gate_slot($signal)) [dict get $::drive_table [slot_kind $signal]] 0.0]
  } else {
    set tapped [expr {[info exists gate_slot($signal)] ? [dict get $::gate_inputs $signal A] : $signal}]
    set source [best_source $tapped $points]
  }
  lassign $source net inst place drive present
  return [net_slew [concat [list $place] $points] $drive $present $pins]
}

proc signal_cost {signal} {
  set excess [expr {max(0.0, [signal_slew $signal] - $::slew_knee)}]
  return [expr {$::net_length + 4.0 * $excess + 0.5 * $excess * $excess}]
}

proc gate_signals {gate} {
  set signals [list $gate]
  foreach {pin signal} [dict get $::gate_inputs $gate] {
    lappend signals $signal
  }
  return $signals
}

proc signals_cost {signals} {
  set cost 0.0
  foreach signal [lsort -unique $signals] {
    set cost [expr {$cost + [signal_cost $signal]}]
  }
  return $cost
}

proc gate_penalty {gate} {
  global gate_slot
  set option [option_for [dict get $::gate_kind $gate] [lindex $::slots $gate_slot($gate) 0]]
  return [lindex [dict get $::spare_options [dict get $::gate_kind $gate]] $option 3]
}

proc put {gate slot} {
  global gate_slot slot_owner
  set gate_slot($gate) $slot
  set slot_owner($slot) $gate
}

# First placement: each gate on the free slot nearest the centre of what it joins, and each
# tap buffer on its flop. Gates that fit the fewest spare kinds go first, so that a NAND2 or an
# inverter can't take the last AOI21 that an AOI21 needs. In the patch's own order, one layout
# left an AOI21 without a spare, with twelve AOI21 and twelve AOI22 in reach.
foreach gate $tap_buffers {
  put $gate $wire_slot($gate)
}
proc option_count {gate} {
  return [llength [dict get $::spare_options [dict get $::gate_kind $gate]]]
}
foreach gate [lsort -command {apply {{a b} {expr {[option_count $a] - [option_count $b]}}}} $patch_gates] {
  if {$gate in $tap_buffers} {
    continue
  }
  set kind [dict get $gate_kind $gate]
  set points {}
  foreach {pin signal} [dict get $gate_inputs $gate] {
    if {[info exists gate_slot($signal)]} {
      lappend points $slot_place($gate_slot($signal))
    } elseif {[dict exists $signal_place $signal]} {
      lappend points [dict get $signal_place $signal]
    }
  }
  if {[dict exists $sink_places $gate]} {
    lappend points {*}[dict get $sink_places $gate]
  }
  lassign [centroid [expr {[llength $points] ? $points : [list $anchor]}]] cx cy
  set best -1
  set best_cost 1e9
  for {set slot 0} {$slot < $slot_count} {incr slot} {
    if {$slot_owner($slot) ne ""} {
      continue
    }
    set option [option_for $kind [lindex $slots $slot 0]]
    if {$option < 0 || [lindex $slots $slot 0] eq "WIRE"} {
      continue
    }
    lassign $slot_place($slot) x y
    set cost [expr {abs($x - $cx) + abs($y - $cy) + [lindex [dict get $spare_options $kind] $option 3]}]
    if {$cost < $best_cost} {
      set best $slot
      set best_cost $cost
    }
  }
  if {$best < 0} {
    error "no free spare can take gate $gate ($kind)"
  }
  put $gate $best
}

# The cost change when a gate moves to a slot, swapping with the gate there, or "" where
# either can't take the other's spare.
proc move_gain {gate slot} {
  global gate_slot slot_owner
  set here $gate_slot($gate)
  if {$slot == $here || [option_for [dict get $::gate_kind $gate] [lindex $::slots $slot 0]] < 0} {
    return ""
  }
  set other $slot_owner($slot)
  if {$other ne "" && [option_for [dict get $::gate_kind $other] [lindex $::slots $here 0]] < 0} {
    return ""
  }
  # A flop's own place serves only its own tap.
  if {[lindex $::slots $slot 0] eq "WIRE" && $::wire_slot($gate) != $slot} {
    return ""
  }
  if {$other ne "" && [lindex $::slots $here 0] eq "WIRE" && $::wire_slot($other) != $here} {
    return ""
  }
  set signals [gate_signals $gate]
  set before [gate_penalty $gate]
  if {$other ne ""} {
    lappend signals {*}[gate_signals $other]
    set before [expr {$before + [gate_penalty $other]}]
  }
  set before [expr {$before + [signals_cost $signals]}]
  swap_to $gate $slot
  set after [expr {[signals_cost $signals] + [gate_penalty $gate]}]
  if {$other ne ""} {
    set after [expr {$after + [gate_penalty $other]}]
  }
  swap_to $gate $here
  return [expr {$before - $after}]
}

proc swap_to {gate slot} {
  global gate_slot slot_owner
  set here $gate_slot($gate)
  set other $slot_owner($slot)
  put $gate $slot
  if {$other ne "" && $other ne $gate} {
    put $other $here
  } elseif {$here != $slot} {
    set slot_owner($here) ""
  }
}

proc total_cost {} {
  set signals {}
  set cost 0.0
  foreach gate $::gates {
    lappend signals {*}[gate_signals $gate]
    set cost [expr {$cost + [gate_penalty $gate]}]
  }
  return [expr {$cost + [signals_cost $signals]}]
}

# Annealing first, so that a gate can leave a cluster that a chain of others holds, then
# descent. Most moves go to a slot within 20 um. Four fixed seeds start from the same first
# placement, so that the result repeats, and the lowest cost is kept.
set gates $patch_gates
for {set slot 0} {$slot < $slot_count} {incr slot} {
  lassign $slot_place($slot) x y
  set near($slot) {}
  for {set other 0} {$other < $slot_count} {incr other} {
    lassign $slot_place($other) ox oy
    if {abs($ox - $x) + abs($oy - $y) <= 20.0} {
      lappend near($slot) $other
    }
  }
}
set first_slots [array get gate_slot]
set first_owners [array get slot_owner]
set best_total 1e12
foreach seed {2 3 4 5} {
  array set gate_slot $first_slots
  array set slot_owner $first_owners
  expr {srand($seed)}
  set temperature 20.0
  for {set step 0} {$step < 60000} {incr step} {
    set gate [lindex $gates [expr {int(rand() * [llength $gates])}]]
    if {rand() < 0.8} {
      set nearby $near($gate_slot($gate))
      set slot [lindex $nearby [expr {int(rand() * [llength $nearby])}]]
    } else {
      set slot [expr {int(rand() * $slot_count)}]
    }
    set gain [move_gain $gate $slot]
    if {$gain ne "" && ($gain > 0 || rand() < exp($gain / $temperature))} {
      swap_to $gate $slot
    }
    set temperature [expr {$temperature * 0.99991}]
  }

  # Then descent: a gate moves to a free slot or swaps with another gate where that lowers the
  # cost of the nets that the two join, until no move helps.
  for {set pass 0} {$pass < 30} {incr pass} {
    set moves 0
    foreach gate $gates {
      set kind [dict get $gate_kind $gate]
      set here $gate_slot($gate)
      set best_gain 0.01
      set best_slot -1
      for {set slot 0} {$slot < $slot_count} {incr slot} {
        if {$slot == $here || [option_for $kind [lindex $slots $slot 0]] < 0} {
          continue
        }
        set other $slot_owner($slot)
        if {$other ne "" && [option_for [dict get $gate_kind $other] [lindex $slots $here 0]] < 0} {
          continue
        }
        set signals [gate_signals $gate]
        set before [gate_penalty $gate]
        if {$other ne ""} {
          lappend signals {*}[gate_signals $other]
          set before [expr {$before + [gate_penalty $other]}]
        }
        set before [expr {$before + [signals_cost $signals]}]
        put $gate $slot
        if {$other ne ""} {
          put $other $here
        } else {
          set slot_owner($here) ""
        }
        set after [expr {[signals_cost $signals] + [gate_penalty $gate]}]
        if {$other ne ""} {
          set after [expr {$after + [gate_penalty $other]}]
        }
        set gain [expr {$before - $after}]
        put $gate $here
        if {$other ne ""} {
          put $other $slot
        } else {
          set slot_owner($slot) ""
        }
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_slot $slot
        }
      }
      if {$best_slot >= 0} {
        set other $slot_owner($best_slot)
        put $gate $best_slot
        if {$other ne ""} {
          put $other $here
        } else {
          set slot_owner($here) ""
        }
        incr moves
      }
    }
    if {$moves == 0} {
      break
    }
  }
  set total [total_cost]
  puts [format "placement seed %d: cost %.1f after %d descent passes" $seed $total [expr {$pass + 1}]]
  if {$total < $best_total} {
    set best_total $total
    set best_seed $seed
    set best_slots [array get gate_slot]
    set best_owners [array get slot_owner]
    set placement_passes [expr {$pass + 1}]
  }
}
array set gate_slot $best_slots
array set slot_owner $best_owners


# The chosen spares leave the free lists, so that later repairs don't take them.
set assigned [dict create]
set gate_option [dict create]
set taken [dict create]
set wired {}
foreach gate $gates {
  set slot [lindex $slots $gate_slot($gate)]
  lassign $slot spare_kind inst place cluster
  if {$spare_kind eq "WIRE"} {
    lappend wired $gate
    continue
  }
  dict set assigned $gate [list $inst $place $cluster]
  dict set gate_option $gate [lindex [dict get $spare_options [dict get $gate_kind $gate]] \
    [option_for [dict get $gate_kind $gate] $spare_kind]]
  dict set taken $inst 1
}
dict for {kind entries} $free {
  set left {}
  foreach entry $entries {
    if {![dict exists $taken [lindex $entry 0]]} {
      lappend left $entry
    }
  }
  dict set free $kind $left
}

# Each tap is taken from the source that gives the lowest transition into the gates that read it.
set tap_report {}
dict for {signal sources} $tap_sources {
  if {[dict exists $loads_of $signal]} {
    set points {}
    foreach load [dict get $loads_of $signal] {
      if {$load in $wired} {
        foreach next [dict get $loads_of $load] {
          lappend points $slot_place($gate_slot($next))
        }
      } else {
        lappend points $slot_place($gate_slot($load))
      }
    }
    lassign [best_source $signal $points] net inst place
    dict set signal_net $signal $net
    dict set signal_place $signal $place
    lappend tap_report [format "%-12s %-30s %-24s at %6.1f %6.1f um" $signal [$net getName] [[$inst getMaster] getName] {*}$place]
  }
}
foreach gate $wired {
  dict set signal_net $gate [dict get $signal_net [dict get $gate_inputs $gate A]]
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
# A spare pin that the option holds high goes to its cluster's tie-high cell, whose net is
# made on first use. The other unused inputs stay on the tie-low net.
proc tie_high_net {cluster} {
  set tie [find_inst spare_${cluster}_tie_hi]
  set net [[$tie findITerm H] getNet]
  if {$net eq "NULL"} {
    release $tie
    set net [odb::dbNet_create $::block spare_${cluster}_tie_hi_net]
    [$tie findITerm H] connect $net
    $tie setDoNotTouch 1
    lappend ::released_nets $net
  }
  return $net
}

dict for {gate entry} $assigned {
  lassign $entry inst place cluster
  lassign [dict get $gate_option $gate] spare_kind pin_map high_pins
  foreach {pin signal} [dict get $gate_inputs $gate] {
    if {![dict exists $signal_net $signal]} {
      error "gate $gate: no signal $signal"
    }
    set iterm [$inst findITerm [dict get $pin_map $pin]]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signal_net $signal]
    touch [dict get $signal_net $signal]
  }
  foreach pin $high_pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [tie_high_net $cluster]
    touch [$iterm getNet]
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
# What the placement could not keep short: a net of the patch whose slowest pin passes 55 ps
# at SS gets a free spare buffer, which then drives every load that the patch added, for up to
# four rounds. The buffer is the one that gives the lower of the two nets' estimated
# transitions, so on a long net it stands between driver and loads, not beside the driver. The
# loads that a tapped flop had before stay on its own net.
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

# Estimated transitions of a net split by a buffer at a point: the loads that the patch added
# go to the buffer where they lie nearer to it than to the driver, and the rest stay. Returns
# the higher of the two estimates and the loads that move, or "" where none would.
proc pin_of {iterm} {
  if {[[$iterm getMTerm] getName] eq "D"} {
    return [dict get $::pin_load D]
  }
  return 1.0
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc split_slew {driver stay moved kind point} {
  set origin [center $driver]
  set near [list $origin $point]
  set near_pins [dict get $::pin_load $kind]
  foreach iterm $stay {
    lappend near [center [$iterm getInst]]
    set near_pins [expr {$near_pins + [pin_of $iterm]}]
  }
  set far [list $point]
  set far_pins 0.0
  set taken {}
  foreach iterm $moved {
    set place [center [$iterm getInst]]
    if {[distance $place $point] < [distance $place $origin]} {
      lappend far $place
      set far_pins [expr {$far_pins + [pin_of $iterm]}]
      lappend taken $iterm
    } else {
      lappend near $place
      set near_pins [expr {$near_pins + [pin_of $iterm]}]
    }
  }
  if {[llength $taken] == 0} {
    return ""
  }
  set first [net_slew $near [drive_of [[$driver getMaster] getName]] 0.0 $near_pins]
  set second [net_slew $far [dict get $::drive_table $kind] 0.0 $far_pins]
  return [list [expr {max($first, $second)}] $taken]
}

# The free spare buffer with the lowest estimate, taken off the free list, with the loads that
# it takes, or "" where none beats the net without a buffer by 5 ps.
proc best_repeater {driver moved} {
  set net [[lindex $moved 0] getNet]
  set stay {}
  set points [list [center $driver]]
  set pins 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend points [center [$iterm getInst]]
    set pins [expr {$pins + [pin_of $iterm]}]
    if {[lsearch -exact $moved $iterm] < 0} {
      lappend stay $iterm
    }
  }
  set unbuffered [net_slew $points [drive_of [[$driver getMaster] getName]] 0.0 $pins]
  set best ""
  set best_estimate [expr {$unbuffered - 5.0}]
  foreach kind {BUF4 BUF} {
    if {![dict exists $::free $kind]} {
      continue
    }
    set index 0
    foreach entry [dict get $::free $kind] {
      set split [split_slew $driver $stay $moved $kind [lindex $entry 1]]
      if {$split ne "" && [lindex $split 0] < $best_estimate} {
        set best [list $kind $index {*}$split]
        set best_estimate [lindex $split 0]
      }
      incr index
    }
  }
  # Two free inverters of one cluster make a weaker buffer where no buffer is left nearby.
  set pairs [inverter_pairs]
  set index 0
  foreach pair $pairs {
    set split [split_slew $driver $stay $moved INV [lindex $pair 0 1]]
    if {$split ne "" && [lindex $split 0] < $best_estimate} {
      set best [list INV2 $index {*}$split]
      set best_estimate [lindex $split 0]
    }
    incr index
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best kind index estimate taken
  if {$kind eq "INV2"} {
    set entry [lindex $pairs $index]
    set names [list [lindex $entry 0 0] [lindex $entry 1 0]]
    set left {}
    foreach item [dict get $::free INV] {
      if {[lindex $item 0] ni $names} {
        lappend left $item
      }
    }
    dict set ::free INV $left
    return [list $kind $entry $estimate $taken]
  }
  set entry [lindex [dict get $::free $kind] $index]
  dict set ::free $kind [lreplace [dict get $::free $kind] $index $index]
  return [list $kind $entry $estimate $taken]
}

proc inverter_pairs {} {
  set by_cluster [dict create]
  foreach entry [dict get $::free INV] {
    dict lappend by_cluster [lindex $entry 2] $entry
  }
  set pairs {}
  dict for {cluster entries} $by_cluster {
    if {[llength $entries] >= 2} {
      lappend pairs [lrange $entries 0 1]
    }
  }
  return $pairs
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
for {set round 0} {$round < 4} {incr round} {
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
    if {[dict exists $buffered [$net getName]]} {
      lappend slew_report [format "%s %.1f ps left" [$net getName] $slew]
      continue
    }
    dict set buffered [$net getName] 1
    set choice [best_repeater $driver $moved]
    if {$choice eq ""} {
      lappend slew_report [format "%s %.1f ps left: no spare buffer gives a lower estimate" [$net getName] $slew]
      continue
    }
    lassign $choice kind entry estimate moved
    set new_net [odb::dbNet_create $block eco_slew_[llength $slew_buffers]]
    touch $net
    if {$kind eq "INV2"} {
      set first [lindex $entry 0 0]
      set buffer [lindex $entry 1 0]
      release $first
      set middle [odb::dbNet_create $block eco_slew_[llength $slew_buffers]_n]
      [$first findITerm A] disconnect
      [$first findITerm A] connect $net
      [$first findITerm Y] connect $middle
      touch $middle
      $first setDoNotTouch 1
      lappend slew_buffers [$first getName]
    } else {
      set buffer [lindex $entry 0]
    }
    release $buffer
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [expr {$kind eq "INV2" ? $middle : $net}]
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
    lappend slew_report [format "%s %.1f ps, %d loads to %s, estimate %.1f ps" [$net getName] $slew [llength $moved] [$buffer getName] $estimate]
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
set substituted 0
dict for {gate entry} $assigned {
  set spare_kind [lindex [dict get $gate_option $gate] 0]
  dict incr used $spare_kind
  if {$spare_kind ne [dict get $gate_kind $gate] && [dict get $gate_kind $gate] ne "TAPBUF"} {
    incr substituted
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie_hi [$inst getName]] && [[$inst findITerm H] getNet] ne "NULL"} {
    dict incr used TIEHI
  }
}
dict set free_at_start TIEHI [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*_tie_hi]]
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
report_line $report [format "placement seed %d of 2 to 5, cost %.1f, passes %d, gates on a spare of another kind %d" $best_seed $best_total $placement_passes $substituted]
report_line $report "taps buffered [expr {[llength $tap_buffers] - [llength $wired]}] of [llength $tap_buffers], driven by their flop: $wired"
report_line $report "gates [dict size $assigned], flops [llength $eco_flops], hold buffers [llength $hold_buffers], slew buffers [llength $slew_buffers], clusters [dict size $clusters]"
dict for {gate entry} $assigned {
  lassign $entry inst place
  report_line $report [format "  %-10s %-5s %-22s at %6.1f %6.1f um" $gate [dict get $gate_kind $gate] [$inst getName] {*}$place]
  if {[lindex [dict get $gate_option $gate] 2] ne ""} {
    report_line $report "             [lindex [dict get $gate_option $gate] 2] high"
  }
}
dict for {flop inst} $flop_of {
  report_line $report [format "  %-10s %-5s %-22s at %6.1f %6.1f um" $flop FLOP [$inst getName] {*}[center $inst]]
}
foreach line $tap_report {
  report_line $report "  tap $line"
}
report_line $report "transition by the placement model, ps:"
foreach signal [lsort -unique [concat $patch_gates [dict keys $tap_sources]]] {
  if {[info exists gate_slot($signal)] || [dict exists $loads_of $signal]} {
    report_line $report [format "  model %-16s %5.1f over %5.1f um" $signal [signal_slew $signal] $::net_length]
  }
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
