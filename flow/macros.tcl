source [file join [file dirname [info script]] setup.tcl]
load_stage pins
source [file join [file dirname [info script]] plan.tcl]

# Centre of the signal pin column in the master, from its west edge.
proc pin_column {master} {
  set column ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$column eq "" || $center < $column} {
          set column $center
        }
      }
    }
  }
  return [um $column]
}

# The register files' supply pins start 24 nm behind their 24 nm signal pins. A signal pin
# whose centre misses the M5 tracks can only be reached by a via whose M4 enclosure touches
# them, which left some 250 markers at an unmirrored register file. Each macro is therefore
# shifted by less than half a track so that its pin column lies on an M5 track.
proc on_pin_track {inst x orientation} {
  set master [$inst getMaster]
  set column [pin_column $master]
  if {$orientation eq "MY"} {
    set column [expr {[um [$master getWidth]] - $column}]
  }
  set pin_x [expr {$x + $column}]
  return [expr {$x + [snap $pin_x 0.048] - $pin_x}]
}

# Macro pins lie on the west edge of an unmirrored macro. The macro west of a channel is
# mirrored (MY) and the one east of it is not (R0), so both pin edges face the channel.
proc place_pair {west east x y channel_width} {
  set west_width [um [[$west getMaster] getWidth]]
  set west_x [snap $x 0.432]
  set east_x [snap [expr {$x + $west_width + $channel_width}] 0.432]
  place_macro -macro_name [$west getName] -orientation MY \
    -location [list [format %.3f [on_pin_track $west $west_x MY]] [snap $y 2.16]]
  place_macro -macro_name [$east getName] -orientation R0 \
    -location [list [format %.3f [on_pin_track $east $east_x R0]] [snap $y 2.16]]
}

# MAP ROWS
set pairs {}
foreach {west_way east_way y} [list 0 1 $row1_y 2 3 $row2_y] {
  foreach slice {0 1 2 3} {
    lappend pairs [dict get $data_macros $west_way,$slice] [dict get $data_macros $east_way,$slice]
    place_pair {*}[lrange $pairs end-1 end] [dict get $slice_x $slice] $y $channel
  }
  lappend pairs [dict get $tag_macros $west_way] [dict get $tag_macros $east_way]
  place_pair {*}[lrange $pairs end-1 end] $tag_x $y $channel
}

# REORDER MACROS
# Issue record and completion face a channel of their own near the east edge, which holds
# the retire prefetch. The app_ and cpl_ registers keep a 12 um strip at the edge.
set reorder_x [expr {$core_x1 - 12.0 - 2 * $record_width - $channel}]
set reorder_y [expr {$core_y0 + ($south_y1 - $core_y0 - $record_height) / 2.0}]
place_pair [dict get $reorder_macros issue_record] [dict get $reorder_macros completion] \
  $reorder_x $reorder_y $channel

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# Rows stop 2 um from every macro edge, and slivers under 3 um between macros that stand
# back to back are dropped, since no tap would reach them.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 3.0
connect_supplies

# REPORT
set report [open $report_dir/macros.rpt w]
report_line $report [format "%-52s %-18s %-4s %9s %9s" instance cell orient x y]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  report_line $report [format "%-52s %-18s %-4s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um $x] [um $y]]
}
report_line $report [format "gap between groups %.3f um, channel %.1f um, halo %.1f um" $gap $channel $halo]
close $report

write_stage macros
