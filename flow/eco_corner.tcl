source [file join [file dirname [info script]] setup.tcl]
set corner $::env(ECO_CORNER)
set input [dict get {slow eco fast eco_slow} $corner]
read_db $build_dir/$input.odb

# ONE CORNER
# The port budgets count from a register at the mean clock arrival. With both corners in one
# session that register is the best compromise for both, which at the slow corner lay 16 ps
# from its own mean: an input with 0 ps outside delay then met hold by 6.6 ps in the session
# and missed it by 9.6 ps alone. This round repairs each corner again in a session of its
# own, as sign-off times it, slow first.
foreach file [corner_liberty_files [dict get {slow SS fast FF} $corner]] {
  read_liberty $file
}

# The constraints pick that register when they are read, so the parasitics come first, as in
# sign-off. Read before them, the register was picked on unloaded clock wires: the ready
# input's hold then read 7.5 ps high at SS and 3.9 ps low at FF on the release 1.3 layout.
read_spef $build_dir/$input.spef
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_sram_hold_margin
set_routing_layers -signal M2-M7 -clock M5-M7

proc worst {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
proc ready_path {side} {
  set paths [find_timing_paths -path_delay $side -from [get_ports noc_req_ready] -group_path_count 1 -sort_by_slack]
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
set report [open $report_dir/eco_$corner.rpt w]
report_line $report "before: setup [worst max] ps, hold [worst min] ps"
report_line $report "before: noc_req_ready setup [ready_path max] ps, hold [ready_path min] ps"
set before [eco_snapshot]

# REPAIR
global_route -start_incremental
set block [ord::get_db_block]
if {$corner eq "slow"} {
  # CLOCK NET SPLIT
  # Clock slew is judged here on sign-off's parasitics, which count the cuts of a trunk's jogs
  # between M6 and M7. They can read the far leaves of the dispatch FIFO's long gated trees over
  # 45 ps where the router's extraction in the ECO stage reads them at 40 ps or less. Clock
  # drivers are sized up first. A clock net whose driver is already the largest buffer and
  # still slews over 40 ps at some pins then gets a second driver of the same master beside
  # the first, fed from the first driver's input net, which takes the worst of those pins and
  # the others within 30 um of it, or the farther half of the pins when that is all of them.
  # Both drivers keep the stage count. Nets of the SRAM clock buffers, the request clock stage
  # and the response twins stay as the clock stage timed them. The drivers are sized up again
  # afterwards for the load that the second driver adds to the input net.
  upsize_clock_drivers 40
  set split_report {}
  set split_index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    set far {}
    set worst 40.0
    set worst_load ""
    set kept 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(sram_clock_|request_clock_|response_clock_)} [[$iterm getInst] getName]]} {
        set kept 1
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lappend loads $iterm
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew ne "" && $slew > 40.0} {
        lappend far [list $iterm $slew]
        if {$slew > $worst} {
          set worst $slew
          set worst_load $iterm
        }
      }
    }
    if {$driver eq "" || $kept || [llength $far] == 0 || [llength $loads] < 2 \
        || [[$driver getMaster] getName] ne "BUFx24_ASAP7_75t_SL"} {
      continue
    }
    # Pins on both sides of the driver stay apart, or the second driver would span the net again.
    lassign [[$worst_load getInst] getLocation] worst_x worst_y
    set group {}
    foreach item $far {
      lassign [[[lindex $item 0] getInst] getLocation] x y
      if {abs($x - $worst_x) + abs($y - $worst_y) <= 30 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
        lappend group [lindex $item 0]
      }
    }
    set far $group
    lassign [$driver getLocation] driver_x driver_y
    if {[llength $far] == [llength $loads]} {
      set by_distance {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend by_distance [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
      set far [lmap item [lrange [lsort -real -decreasing -index 1 $by_distance] 0 [expr {[llength $loads] / 2 - 1}]] \
        {lindex $item 0}]
    }
    set second [odb::dbInst_create $block [$driver getMaster] "clock_split_$split_index"]
    set second_net [odb::dbNet_create $block "clock_split_net_$split_index"]
    $second_net setSigType CLOCK
    [$second findITerm A] connect [[$driver findITerm A] getNet]
    [$second findITerm Y] connect $second_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $second_net
    }
    $second setLocation $driver_x $driver_y
    $second setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    assign_ndr -ndr clock_trunk -net [$second_net getName]
    lappend split_report [format "%-16s %d of %d pins of %s, beside %s" [$second getName] [llength $far] \
      [llength $loads] [$net getName] [$driver getName]]
    incr split_index
  }
  foreach line $split_report {
    report_line $report $line
  }
  upsize_clock_drivers 40

  repair_timing -setup -setup_margin 10
}
# The fast round times no slow corner, so every cell that its hold repair resizes gets its
# master back, and the pads below take over. A BUFx12f made a BUFx2 there had left 80 ps of
# transition at SS on its 69 um net, against the limit of 70.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_hold_around_ready -hold_margin 5 -hold_missed_only
set restored 0
if {$corner eq "fast"} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [$inst getMaster]} {
      $inst swapMaster [dict get $masters $name]
      incr restored
    }
  }
}

# HOLD PADS
# An end that still misses hold, or meets it by less than 6 ps, gets a buffer right at its data
# pin, which delays no other end, in up to three rounds. The other hold repairs keep 5 ps, and
# sign-off read ends that this round had padded to 5 ps at 4.4 ps. With a 2 ps margin here,
# the control flops behind noc_req_ready, which the other repairs leave out, read 2.8 ps at FF
# and 2.9 ps at SS in sign-off's timing, and a response register 3.1 ps at FF, under the 4.7
# and 3.7 ps kept since release 1.3.
# A pad at the data pin of an end that meets hold takes up to about 25 ps of its setup at SS,
# its own delay and the slower edge at the next gate, and goes in only while the end keeps
# 10 ps after it. The fast round times no slow corner, and the short branch it finds at FF can
# be the longest at SS, so the slow round lists the setup slack of every end under 50 ps after
# its own pads, and the fast round holds every pad of an end to it: one such branch pad had
# taken a control flop of the port from 28.7 to 5.1 ps.
set pads 0
set pad_cost 25.0
set ready_ends [dict create]
foreach pin [get_fanout -from [get_ports noc_req_ready] -endpoints_only] {
  dict set ready_ends [get_full_name $pin] 1
}
set room_file $report_dir/eco_setup_room.txt
set setup_room [dict create]
if {$corner eq "fast"} {
  set handle [open $room_file]
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      dict set setup_room [lindex $line 0] [expr {[lindex $line 1] - 10.0}]
    }
  }
  close $handle
}
for {set round 0} {$round < 3} {incr round} {
  set missing [find_timing_paths -path_delay min -slack_max 6.0 -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $missing] == 0} {
    break
  }
  set padded 0
  foreach path $missing {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    # The request registers' data pins belong to the ready tree, which no pad may delay.
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      continue
    }
    set ready_end [dict exists $ready_ends [get_full_name $pin]]
    # An end behind noc_req_ready is padded where its shortest path leaves its longest, so
    # that the pad delays the short branch alone. At the data pin, two pads cost a control
    # flop of the port 47 ps of setup at SS on a path that they did not lie on.
    set load_pin $pin
    if {$ready_end} {
      set long [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
      set on_long [dict create]
      foreach point [get_property $long points] {
        dict set on_long [get_full_name [get_property $point pin]] 1
      }
      foreach point [lreverse [get_property $path points]] {
        set name [get_full_name [get_property $point pin]]
        if {![dict exists $on_long $name]} {
          set branch [[ord::get_db_block] findITerm $name]
          if {$branch ne "NULL" && [$branch isInputSignal] && ![[$branch getNet] isDoNotTouch]} {
            set load_pin [get_pins $name]
          }
          break
        }
      }
    }
    # A pad at the data pin lies on the longest path at SS too, and a pad on a short branch
    # found at FF can lie on it as well.
    if {$load_pin eq $pin || $corner eq "fast"} {
      set name [get_full_name $pin]
      if {$corner eq "slow"} {
        set room [expr {[get_property $pin slack_max] - 10.0}]
      } elseif {[dict exists $setup_room $name]} {
        set room [dict get $setup_room $name]
      } else {
        set room [expr {50.0 - 10.0}]
      }
      if {[get_property $path slack] >= 0.0 && $room < $pad_cost} {
        continue
      }
      dict set setup_room $name [expr {$room - $pad_cost}]
    }
    incr padded
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $load_pin] \
      -buffer_name hold_pad_${corner}_$pads -net_name hold_pad_net_${corner}_$pads
    incr pads
  }
  if {$padded == 0} {
    break
  }
}
if {$corner eq "slow"} {
  set handle [open $room_file w]
  foreach path [find_timing_paths -path_delay max -slack_max 50.0 -group_path_count 100000 -endpoint_path_count 1] {
    puts $handle [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $handle
}
buffer_bare_inputs
lassign [eco_legalize_and_route $before $report_dir/eco_${corner}_drc.rpt] touched nets markers
set trunk_markers [reroute_trunks_off_clock_layers $report_dir/eco_${corner}_trunks_drc.rpt]
write_stage eco_$corner

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_line $report "after: $touched cells new, resized or moved, $nets nets routed again, $pads hold pads, $restored sizes restored"
report_line $report "after, router's extraction: setup [worst max] ps, hold [worst min] ps"
report_line $report "after, router's extraction: noc_req_ready setup [ready_path max] ps, hold [ready_path min] ps"
report_line $report "router markers: $markers, after the trunk reroute: $trunk_markers"
close $report
