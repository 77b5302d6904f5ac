source [file join [file dirname [info script]] setup.tcl]
load_scenes ready_tree
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# BUFx4 is left out of the tree. Routed, a branch of two BUFx4 stages in the crowded north
# strip came out 20 ps later than the rest, past the 55.6 ps register spread, where the
# estimates had balanced it.
# The buffers are SLVT. Port paths lose the clock's OCV between the reference register and
# the capture, which grows with the insertion delay: with LVT buffers the tree took about
# 300 ps to the registers' mean at SS and the ready input lost 71 ps to it, with SLVT about 254.
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them well ahead of the
# registers. Their clock pins are taken off the net for the build and hung on the register
# tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# TREE
# Slew is aimed 20% under the 45 ps clock limit, which routed trunks lose to detours around the
# grid's via stacks.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_skew 40 \
  -max_slew 36 -apply_ndr none -no_gate_clones

# Follows a net up through buffers and inverters to its port, counting inversions. Clock
# gates end the walk, so that a gated branch never takes an SRAM.
proc clock_root {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
      incr inversions
    } else {
      return {}
    }
  }
  return {}
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Leaf buffers of the ungated tree of each clock port.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_register_clock $iterm]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [clock_root $net] port inversions
  if {$port ne "" && $inversions % 2 == 0} {
    lappend leaves [list $port $driver]
  }
}

# SRAMS ON THE REGISTER TREE
# Every SRAM clock pin gets a buffer of its own beside it, fed from the tree near the nearest
# leaf buffer of its clock. A pin more than 20 um from that leaf, or a pin of a two-port
# register file, is fed over a second buffer placed beside the leaf, because long branches on
# a tree net slow its edges past the clock limit. Both clock pins of a register file share
# that buffer.
#
# The tag read, compare and way select run from the tag macros' edge to the data macros' next
# edge, so the tag macros are clocked one buffer stage ahead of the registers and the data
# macros one stage behind them. The tag buffer is fed one level above the leaf's input net;
# the second buffer of a far pin takes one level more. The register files are clocked as
# before, one stage behind the registers.
#
# A data macro's buffer is always fed over a second buffer from the leaf's input net. Fed from
# the leaf's own net, it would put a register net above a buffer stage, where the trunk rule
# would have to take register pins up to M5.
#
# A buffer hung on a tree net stands beside the pin of that net nearest to the macro pin and
# drives the rest of the way itself. A long branch added to a tree net, whose driver can stand
# 100 um away, takes the net's far pins over the 45 ps clock limit once routed. The buffer
# stands at its macro pin when such a pin of the feed net lies within the same 20 um.
# Buffers placed for other macros earlier in the loop do not count as pins of the tree net.
proc nearest_instance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match sram_clock_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$iterm getInst]
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

set sram_stages {tag -1 data 1 register_file 1}
set sram_port [dict create]
foreach {iterm old_net} $sram_clock_pins {
  dict set sram_port $iterm [lindex [clock_root $old_net] 0]
}
# An SRAM clock pin loads 25 fF, fifty flops' worth, so its buffer is a large one.
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set feed_reach [expr {20 * $dbu}]
set sram_report {}
set feed_buffers [dict create]
set index 0
dict for {iterm port} $sram_port {
  set sram [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_port driver
    if {$leaf_port ne $port} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $port tree for [$sram getName]"
  }
  set two_port [expr {[$sram findITerm wclk] ne "NULL"}]
  if {$two_port} {
    set stages [dict get $sram_stages register_file]
  } elseif {[string match *u_tag* [$sram getName]]} {
    set stages [dict get $sram_stages tag]
  } else {
    set stages [dict get $sram_stages data]
  }
  set far [expr {$best_distance > $feed_reach || $two_port || $stages == 1}]
  # Registers hang on the leaf's net; a buffer fed from a net k levels above it puts its pin
  # k - 1 stages ahead of them, and a second buffer one stage later.
  set feed [[$best findITerm Y] getNet]
  set levels [expr {1 - $stages + $far}]
  for {set level 0} {$level < $levels} {incr level} {
    set driver ""
    foreach feed_iterm [$feed getITerms] {
      if {[$feed_iterm isOutputSignal]} {
        set driver [$feed_iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "no buffer drives [$feed getName] on the way up from [$best getName] for [$sram getName]"
    }
    set feed [[$driver findITerm A] getNet]
  }
  set fed_over ""
  if {$far} {
    set key [list [$sram getName] [$feed getName]]
    if {![dict exists $feed_buffers $key]} {
      set feed_buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_feed_$index"]
      set feed_net [odb::dbNet_create $block "sram_clock_feed_net_$index"]
      $feed_net setSigType CLOCK
      lassign [nearest_instance $feed $pin_x $pin_y] beside
      [$feed_buffer findITerm A] connect $feed
      [$feed_buffer findITerm Y] connect $feed_net
      $feed_buffer setLocation {*}[$beside getLocation]
      $feed_buffer setPlacementStatus PLACED
      dict set feed_buffers $key [list $feed_net [$feed_buffer getName]]
    }
    lassign [dict get $feed_buffers $key] feed fed_over
  }
  lassign [nearest_instance $feed $pin_x $pin_y] beside beside_distance
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set placed "at its pin"
  if {$beside_distance > $feed_reach} {
    $buffer setLocation {*}[$beside getLocation]
    set placed [format "beside %s, %.1f um from its pin" [$beside getName] [um $beside_distance]]
  } else {
    # The macro stands west of its pins when mirrored, east when not: the buffer goes into the channel.
    set step [expr {[$sram getOrient] eq "MY" ? $dbu : -2 * $dbu}]
    $buffer setLocation [expr {$pin_x + $step}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  lappend sram_report [format "%-56s %-5s %-22s fed beside %-18s %6.1f um, %+d stage%s, %s" [$sram getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$best getName] [um $best_distance] $stages \
    [expr {$fed_over ne "" ? " over $fed_over" : ""}] $placed]
  incr index
}

# TRUNK RULE
# Trunks take twice the spacing on M5 to M7, at the width of the layer. The router cannot
# keep a doubled width there, because the cuts under it would have to be as wide, and drops
# such a rule altogether.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set trunks [clock_trunks]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_sram_hold_margin
estimate_parasitics -placement

# TIMING ON THE TREE
proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_late_arrival {inst pin} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
  if {[llength $pins] != 1} {
    error "no single pin $pin on [$inst getName]"
  }
  return [get_property [lindex $pins 0] arrival_max_rise]
}

# NOC REQUEST REGISTERS
# noc_req_ready reaches the 296 request registers through a tree of equal branches, so a leaf
# that clocks some of them earlier than the rest takes its difference off the ready input's
# setup at 1.0 GHz. One leaf came 9 ps ahead of the others and left +1.2 ps where the rest kept
# +9 ps or more. Request registers on a leaf more than 5 ps ahead of their mean move to the
# nearest leaf within 30 um that clocks request registers no more than 1 ps ahead of it and
# keeps 40 sinks at most with them.
set request_groups [dict create]
set request_arrivals [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && \
      [regexp {^u_map_pipe[./]u_noc_if[./]noc_req_(addr|data)\\?\[} [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    dict lappend request_groups $net $inst
    dict lappend request_arrivals $net [pin_late_arrival $inst CLK]
  }
}
set request_count 0
set request_sum 0.0
dict for {net arrivals} $request_arrivals {
  incr request_count [llength $arrivals]
  foreach arrival $arrivals {
    set request_sum [expr {$request_sum + $arrival}]
  }
}
if {$request_count != 296} {
  error "expected 296 NoC request registers, found $request_count"
}
set request_mean [expr {$request_sum / $request_count}]
set leaf_arrival [dict create]
dict for {net arrivals} $request_arrivals {
  dict set leaf_arrival $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set request_report {}
dict for {net flops} $request_groups {
  set arrival [dict get $leaf_arrival $net]
  if {$arrival >= $request_mean - 5.0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $flops]}]
  set centre_y [expr {$sum_y / [llength $flops]}]
  set best ""
  dict for {other other_arrival} $leaf_arrival {
    set driver [driver_of $other]
    if {$other eq $net || $other_arrival < $request_mean - 1.0 || $driver eq "" || \
        ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sinks [expr {[llength [$other getITerms]] - 1}]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance <= 30 * $dbu && $sinks + [llength $flops] <= 40 && ($best eq "" || $distance < $best_distance)} {
      set best $other
      set best_distance $distance
    }
  }
  set leaf_name [[driver_of $net] getName]
  if {$best eq ""} {
    lappend request_report [format "%-26s %3d request registers %.1f ps ahead of their mean, no later leaf with room within 30 um" \
      $leaf_name [llength $flops] [expr {$request_mean - $arrival}]]
    continue
  }
  foreach flop $flops {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $best
  }
  lappend request_report [format "%-26s %3d request registers %.1f ps ahead of their mean, moved to %s (%.1f ps ahead) %.1f um away" \
    $leaf_name [llength $flops] [expr {$request_mean - $arrival}] [[driver_of $best] getName] \
    [expr {$request_mean - [dict get $leaf_arrival $best]}] [um $best_distance]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    dict unset leaf_arrival $net
    odb::dbInst_destroy [driver_of $net]
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# The request registers hang on a clock gate of their own, and the tree builder put them
# anywhere from 3 ps ahead of the registers' mean to 8 ps after it from build to build. Each ps
# ahead comes off the ready input's setup at 1.0 GHz, which kept +14.5 ps in release 1.4 with
# the registers 8 ps after the mean and +1.1 ps on a build with them 3 ps ahead. Where they
# come less than 5 ps after the mean at SS, a buffer after the gate delays the whole subtree by
# a stage, up to two, while that brings them nearer 10 ps after the mean and not past 20 ps.
# Their hold from the ready input had about 22 ps at SS, the corner that binds it, to give.
set register_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  if {[get_name [get_property $pin clocks]] eq "clk"} {
    lappend register_pins $pin
  }
}
proc request_offset {} {
  set sum 0.0
  dict for {net flops} $::request_groups {
    foreach flop $flops {
      set sum [expr {$sum + [pin_late_arrival $flop CLK]}]
    }
  }
  return [expr {$sum / $::request_count - [mean_late_arrival $::register_pins]}]
}
set request_net [[[lindex [dict values $request_groups] 0 0] findITerm CLK] getNet]
set request_gate ""
while {$request_net ne "NULL"} {
  set upper [driver_of $request_net]
  if {$upper eq ""} {
    break
  }
  if {[string match ICG* [[$upper getMaster] getName]]} {
    set request_gate $upper
    break
  }
  set request_net [[$upper findITerm A] getNet]
}
if {$request_gate eq ""} {
  error "no clock gate above the NoC request registers"
}
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set offset [request_offset]
lappend request_report [format "request registers %.1f ps after the mean at placement" $offset]
for {set stage 0} {$stage < 2 && $offset < 5.0} {incr stage} {
  set before $offset
  set gate_net [[$request_gate findITerm GCLK] getNet]
  set delay [odb::dbInst_create $block $delay_master "request_clock_delay_$stage"]
  set delay_net [odb::dbNet_create $block "request_clock_delay_net_$stage"]
  $delay_net setSigType CLOCK
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $delay_net
    }
  }
  [$delay findITerm A] connect $gate_net
  [$delay findITerm Y] connect $delay_net
  lassign [$request_gate getLocation] x y
  $delay setLocation [expr {$x + 2 * $dbu}] $y
  $delay setPlacementStatus PLACED
  estimate_parasitics -placement
  set offset [request_offset]
  # A stage that lands them further from 10 ps after the mean, or more than 20 ps after it,
  # comes out again: the tree's ends lose hold at SS one for one, and on a build with a leaf
  # of them 25 ps after the mean an end read 5 ps short of hold, which nothing on the tree
  # may pad.
  if {$offset > 20.0 || abs($offset - 10.0) >= abs($before - 10.0)} {
    foreach iterm [$delay_net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $gate_net
      }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    estimate_parasitics -placement
    lappend request_report [format "a delay stage would put them %.1f ps after the mean, left out" $offset]
    set offset [request_offset]
    break
  }
  lappend request_report [format "%-26s after %s, request registers now %.1f ps after the mean" \
    [$delay getName] [$request_gate getName] $offset]
}

# NOC RESPONSE REGISTERS
# The response registers take an input whose outside delay can be 0 ps. On a leaf like any
# other register they were clocked 20 to 40 ps after the port's reference at the fast corner,
# once clock OCV is counted, and each bit took seven hold buffers that cost 160 ps of its setup
# at the slow corner. Each leaf that clocks them gets a twin fed from higher up the tree, and a
# leaf left without loads is removed. The twin is a strong buffer, fed one or two levels above
# the leaf's input, directly or behind a delay buffer of one stage, whichever the arrivals on
# the tree predict nearest 36 ps ahead of the registers' mean at the slow corner. Routed, the
# groups came 0 to 16 ps later than predicted, and they must stay 0 to 50 ps ahead at SS and at
# or before the mean at FF, which took about 17 ps ahead at SS. A group two levels up was
# predicted 65 ps ahead where one level gave under 15, and routed 54 ps ahead: the delay
# buffer gives the step between the two.
set clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  if {[get_name [get_property $pin clocks]] eq "clk"} {
    lappend clock_pins $pin
  }
}
set register_mean [mean_late_arrival $clock_pins]
set response_groups [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && \
      [regexp {^u_map_pipe[./]u_noc_if[./]response_data} [$inst getName]]} {
    dict lappend response_groups [[$inst findITerm CLK] getNet] $inst
  }
}
if {[dict size $response_groups] == 0} {
  error "no NoC response registers found"
}
set response_report {}
set index 0
set twin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
# A BUFx6f beside the twin, driving its input alone, takes about 15 ps at SS.
set delay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set delay_stage 15.0
set response_target 36.0
dict for {leaf_net flops} $response_groups {
  set leaf [driver_of $leaf_net]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    error "the NoC response registers on [$leaf_net getName] hang on no leaf buffer"
  }
  set latest 0.0
  foreach flop $flops {
    set latest [expr {max($latest, [pin_late_arrival $flop CLK])}]
  }
  set leaf_stage [expr {$latest - [pin_late_arrival $leaf A]}]
  set options {}
  set feed [[$leaf findITerm A] getNet]
  for {set levels 1} {$levels <= 2} {incr levels} {
    set upper [driver_of $feed]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    set feed [[$upper findITerm A] getNet]
    set direct [expr {[pin_late_arrival $upper A] + $leaf_stage}]
    lappend options [list $levels 0 $feed $direct] [list $levels 1 $feed [expr {$direct + $delay_stage}]]
  }
  if {[llength $options] == 0} {
    error "no buffer above the leaf [$leaf getName] of the NoC response registers"
  }
  set best ""
  foreach option $options {
    set miss [expr {abs($register_mean - [lindex $option 3] - $response_target)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $option
      set best_miss $miss
    }
  }
  lassign $best levels delayed feed predicted
  set twin [odb::dbInst_create $block $twin_master "response_clock_buffer_$index"]
  set twin_net [odb::dbNet_create $block "response_clock_$index"]
  $twin_net setSigType CLOCK
  if {$delayed} {
    set delay [odb::dbInst_create $block $delay_master "response_clock_delay_$index"]
    set delay_net [odb::dbNet_create $block "response_clock_delay_net_$index"]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    set feed $delay_net
  }
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $twin_net
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $twin setPlacementStatus PLACED
  if {$delayed} {
    $delay setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops] + $dbu}]
    $delay setPlacementStatus PLACED
  }
  set left 0
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr left
    }
  }
  set removed ""
  set leaf_name [$leaf getName]
  if {$left == 0} {
    set removed ", leaf removed"
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  lappend response_report [format "%-26s %3d response registers from %s, %d levels up%s, %.1f ps predicted against a mean of %.1f ps%s" \
    [$twin getName] [llength $flops] $leaf_name $levels [expr {$delayed ? " behind a delay buffer" : ""}] \
    $predicted $register_mean $removed]
  incr index
}

# The twins of groups fed two levels up can hang far from the driver of their feed net, and
# that net's slew then passes the limit at their pins: one leaf net reached five twins across
# 76 um and slewed 75 ps at SS. Twins and delay buffers more than 40 um from their feed's
# driver move to a clone of that driver, a BUFx16f fed from the driver's input, so that they
# keep their stage count and the tree's own branches stay as the tree builder made them. The
# clone stands beside the driver and carries the long wire itself, because at the twins' centre
# it would hang a branch of up to 100 um on the upper net and take that net's far pins over the
# 45 ps clock limit.
proc clone_feed {feed twins index reason {levels_up 0}} {
  set driver [driver_of $feed]
  set source $driver
  for {set level 0} {$level < $levels_up} {incr level} {
    set upper [driver_of [[$source findITerm A] getNet]]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    set source $upper
  }
  set clone [odb::dbInst_create $::block $::twin_master "response_clock_feed_$index"]
  set clone_net [odb::dbNet_create $::block "response_clock_feed_net_$index"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$source findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach twin $twins {
    [$twin findITerm A] disconnect
    [$twin findITerm A] connect $clone_net
  }
  $clone setLocation {*}[$source getLocation]
  $clone setPlacementStatus PLACED
  set feed_name [$feed getName]
  set source_name [$source getName]
  if {[llength [$feed getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $feed
  }
  return [format "%-26s %3d twins moved off %s, fed beside %s, %s" [$clone getName] [llength $twins] \
    $feed_name $source_name $reason]
}

set far_twins [dict create]
foreach twin [$block getInsts] {
  if {![regexp {^response_clock_(buffer|delay)_} [$twin getName]]} {
    continue
  }
  set feed [[$twin findITerm A] getNet]
  set driver [driver_of $feed]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [$twin getLocation] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 40 * $dbu} {
    dict lappend far_twins $feed $twin
  }
}
set clone_index 0
dict for {feed twins} $far_twins {
  lappend response_report [clone_feed $feed $twins $clone_index "far from it"]
  incr clone_index
}
estimate_parasitics -placement

# The prediction above leaves out the load that the twins add to their feed. Five twins hung on
# one BUFx12 came 6 to 10 ps ahead of the mean where 18 to 32 ps had been predicted, and 2 to 4
# ps after it at the fast corner once routed, and a clone of that BUFx12 alone gained about 1
# ps. Twins whose registers still sit less than 20 ps ahead at the slow corner, with the twins
# in place, move to a clone of the buffer one level above their feed's driver, which takes one
# stage off their clock. Routed, two groups read 15 ps ahead here came 8 to 10 ps ahead at SS
# and at the mean at FF, hence 20 ps. A twin that the stage would take more than 45 ps ahead
# stays, to keep 5 ps of the 50 ps window. The clone stands beside that buffer: at the twins'
# centre its input slewed 49 ps at the end of the upper net, over the 45 ps clock limit.
# A twin whose registers now sit more than 45 ps ahead, which a clone placed at its centre
# can cause, gets a delay buffer ahead of it.
set register_mean [mean_late_arrival $clock_pins]
set late_twins [dict create]
set early_twins {}
foreach twin [$block getInsts] {
  if {![string match response_clock_buffer_* [$twin getName]]} {
    continue
  }
  set latest 0.0
  foreach iterm [[[$twin findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set latest [expr {max($latest, [pin_late_arrival [$iterm getInst] CLK])}]
    }
  }
  set feed [[$twin findITerm A] getNet]
  set driver [driver_of $feed]
  if {$latest < $register_mean - 45.0 && $driver ne "" && ![string match response_clock_delay_* [$driver getName]]} {
    lappend early_twins $twin
    continue
  }
  if {$latest <= $register_mean - 20.0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set upper [driver_of [[$driver findITerm A] getNet]]
  if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
    continue
  }
  set gain [expr {[pin_late_arrival $driver Y] - [pin_late_arrival $upper Y]}]
  if {$register_mean - $latest + $gain <= 45.0} {
    dict lappend late_twins $feed $twin
  }
}
dict for {feed twins} $late_twins {
  lappend response_report [clone_feed $feed $twins $clone_index "late on it" 1]
  incr clone_index
}
foreach twin $early_twins {
  set delay [odb::dbInst_create $block $delay_master "response_clock_delay_$index"]
  set delay_net [odb::dbNet_create $block "response_clock_delay_net_$index"]
  $delay_net setSigType CLOCK
  set feed [[$twin findITerm A] getNet]
  [$twin findITerm A] disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delay_net
  [$twin findITerm A] connect $delay_net
  lassign [$twin getLocation] x y
  $delay setLocation $x [expr {$y + $dbu}]
  $delay setPlacementStatus PLACED
  lappend response_report [format "%-26s delay buffer ahead of %s, more than 45 ps ahead with the twins in place" \
    [$delay getName] [$twin getName]]
  incr index
}
estimate_parasitics -placement

set register_mean [mean_late_arrival $clock_pins]
foreach twin [$block getInsts] {
  if {![string match response_clock_buffer_* [$twin getName]]} {
    continue
  }
  set arrivals {}
  foreach iterm [[[$twin findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend arrivals [pin_late_arrival [$iterm getInst] CLK]
    }
  }
  set arrivals [lsort -real $arrivals]
  lappend response_report [format "%-26s registers %.1f to %.1f ps ahead of the mean of %.1f ps at placement" \
    [$twin getName] [expr {$register_mean - [lindex $arrivals end]}] [expr {$register_mean - [lindex $arrivals 0]}] \
    $register_mean]
}

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# REPAIR
# Hold is first repaired only where 120 ps of setup slack stay, which puts the delay on the
# short branch of a path rather than on a segment that a setup-critical path shares. With 60
# ps, the worst tag-to-data path still carried three or four hold buffers, about 100 ps at
# SS, in its last segment before the data macro. The second round takes what is left. Both
# pad only the ends that miss the 5 ps margin: by default the repair also keeps delay in
# hand at ends that meet it, which took 1,900 buffers in a single repair at global route.
repair_design_with_scan_enable -slew_margin 15
upsize_clock_drivers 36
repair_timing -setup
repair_design_with_scan_enable -slew_margin 15
repair_hold_around_ready -hold_margin 5 -hold_missed_only -setup_margin 120
repair_hold_around_ready -hold_margin 5 -hold_missed_only
connect_supplies

# LEGALIZE
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
set report [open $report_dir/cts.rpt w]
report_scenes $report
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
report_line $report [format "SLVT cells       %d of %d (%.1f %%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_line $report "trunk nets with rule clock_trunk: [llength $trunks]"
foreach line $sram_report {
  report_line $report $line
}
foreach line $request_report {
  report_line $report $line
}
foreach line $response_report {
  report_line $report $line
}
close $report
report_clock_skew >> $report_dir/cts.rpt
report_clock_latency >> $report_dir/cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/cts.rpt
report_checks -path_delay max -scenes func_slow -format full_clock_expanded >> $report_dir/cts.rpt
report_checks -path_delay min -scenes func_fast -format full_clock_expanded >> $report_dir/cts.rpt

write_stage cts
