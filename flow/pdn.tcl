source [file join [file dirname [info script]] setup.tcl]
load_stage macros

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 straps down to the rails, and an M8/M9 mesh that carries
# the current and ends in the block pins on M9. The kit's M8 and M9 are thin (0.4 ohm a
# square), so the mesh is wide: M8 at 1.8 um, the widest that a single V7 cut may land on,
# and M9 at 2.0 um, the deck's maximum width, with the 1.0 um spacing that wide wires need.
# M8 straps alternate every 3.2 um or closer. With them twice as far apart, the reorder macros
# in the south-east corner, which no VDD bump covers and which draw about 7 mW each at
# sign-off's power, dropped 2.8% on VDD. M5 straps every 5.4 um keep the rails short, and the
# set is centred in the core so that neither edge has a long run of rail beyond its last strap.
set core [[ord::get_db_block] getCoreArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set strap_pitch 5.4
set strap_pair [expr {2 * 0.12 + 0.072}]
set strap_count [expr {int(floor(($core_width - $strap_pair) / $strap_pitch)) + 1}]
set strap_offset [expr {($core_width - ($strap_count - 1) * $strap_pitch - $strap_pair) / 2 + 0.06}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [format %.3f $strap_offset]

# The rows east of the completion macro start 2 um from it, and the core strap that would
# serve their west ends falls inside the macro's grid. One more M5 pair feeds them. Blockages
# held only while pdngen runs keep the pair south of the macro rows, out of the map channel
# and the north strip, whose clock trunks need the M6 and M7 tracks.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reorder_east 0
set macro_rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match fakeregfile_* $master]} {
    set reorder_east [expr {max($reorder_east, [$box xMax])}]
  } elseif {$master in $macro_cells} {
    lappend macro_rows [list [$box yMin] [$box yMax]]
  }
}
set rail_pair_x [expr {[um $reorder_east] + 2.3}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [format %.3f [expr {$rail_pair_x - [um [$core xMin]]}]] -number_of_straps 1

set macro_rows [lsort -integer -index 0 -unique $macro_rows]
set fences {}
foreach row $macro_rows next [lrange $macro_rows 1 end] {
  set fence_top [expr {$next eq "" ? [[$block getDieArea] yMax] : [lindex $next 0] - $dbu}]
  lappend fences [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    [expr {round(($rail_pair_x - 1.0) * $dbu)}] [expr {[lindex $row 1] + $dbu}] \
    [expr {round(($rail_pair_x + 1.5) * $dbu)}] $fence_top]
}

# ROW-END PAIRS
# Rows beside a map macro also end 2 um from it, and there too the nearest core straps fall
# inside the macro grids, so the rows of a channel hang on one pair along 18 nm rails. Every
# row end beside a map macro gets a pair of its own, placed as the completion macro's. Each
# pair is blocked outside the rows that end there, so the map channel, the north strip and
# the logic band keep their grid.
set map_macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeram_256x64 fakeram7_256x34}} {
    lappend map_macros [$inst getBBox]
  }
  if {$master in $macro_cells} {
    lappend macro_boxes [$inst getBBox]
  }
}
set row_reach [expr {round(2.5 * $dbu)}]
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $map_macros {
    if {[$box yMax] < [$macro yMin] - $row_reach || [$box yMin] > [$macro yMax] + $row_reach} {
      continue
    }
    if {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] <= $row_reach} {
      set pair_x [expr {[um [$macro xMax]] + 2.3}]
    } elseif {[$box xMax] <= [$macro xMin] && [$macro xMin] - [$box xMax] <= $row_reach} {
      set pair_x [expr {[um [$macro xMin]] - 2.3 - ($strap_pair - 0.12)}]
    } else {
      continue
    }
    dict lappend row_ends [format %.3f $pair_x] [list [$box yMin] [$box yMax]]
  }
}

# A blockage over another macro's grid would take its straps out, so the blockages stop at
# the macro halos that the pair crosses.
set die [$block getDieArea]
foreach {pair_x spans} $row_ends {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [format %.3f [expr {$pair_x - [um [$core xMin]]}]] -number_of_straps 1
  set fence_left [expr {round(($pair_x - 0.4) * $dbu)}]
  set fence_right [expr {round(($pair_x + $strap_pair + 0.28) * $dbu)}]
  foreach macro $macro_boxes {
    if {[$macro xMin] - $dbu < $fence_right && [$macro xMax] + $dbu > $fence_left} {
      lappend spans [list [expr {[$macro yMin] - $dbu}] [expr {[$macro yMax] + $dbu}]]
    }
  }
  set fence_bottom [$die yMin]
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [$die yMax] [$die yMax]]]] {
    lassign $span span_bottom span_top
    if {$span_bottom > $fence_bottom} {
      lappend fences [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        $fence_left $fence_bottom $fence_right $span_bottom]
    }
    set fence_bottom [expr {max($fence_bottom, $span_top)}]
  }
}
puts "row-end pairs: [dict size $row_ends] at x = [dict keys $row_ends]"

# M8 straps keep their 6.4 um pitch north of the lower macro row and close to 5.76 um below
# it, where the reorder macros draw their current 40 um from the nearest VDD bumps. Both
# pitches are whole numbers of M6 tracks and every strap centre lies on one. Ten pairs at
# 5.76 um span the nine pairs at 6.4 um that they replace, and the lowest pair moves down
# by 0.96 um, because pdngen drops the first strap of the upper set when the gap between
# the two sets is less than about 2 um.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.08 -pitch 5.76 -offset 0.736 -number_of_straps 10
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.4 -pitch 6.4 -offset 59.296
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M5 to M8 stack gives each cut its own pad on M6 and M7. The pads stand twelve M6 tracks
# apart, centred on tracks. A clock trunk crossing an M5 strap pair inside an M8 band passes
# between them on M6, and with pads six tracks apart four trunks dropped to M4 there instead.
add_pdn_connect -grid core -layers {M5 M8} -split_cuts {M6 0.768 M7 0.768}
# Default V8 arrays break the cut spacing of the rule deck.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Every SRAM takes its own M5 straps across its M4 supply pins and joins the mesh above. The
# pitch of 1.08 um gives the data and tag macros seven to fifteen straps of each net.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x34} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -split_cuts {M6 0.768 M7 0.768}

# The register files draw as much as a data macro on a third of its area, and a stack from
# M5 to M8 has 28 ohm in its three cuts. With the straps of the other macros a reorder macro
# had 88 stacks of each net, which took 3.6 mV on average and 6.6 mV at the busiest at
# sign-off's 1.0 GHz power. Straps every 0.54 um with cuts six M6 tracks apart give it 345.
define_pdn_grid -name reorder -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid reorder -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.6
add_pdn_connect -grid reorder -layers {M4 M5}
add_pdn_connect -grid reorder -layers {M5 M8} -split_cuts {M6 0.384 M7 0.384}

pdngen
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

# CHECK
# The grid is held to the router's rules here, where its faults are made, because the router
# later reports them only as markers it cannot clear.
set report [open $report_dir/pdn.rpt w]
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net} message]
  report_line $report "check_power_grid $net: [expr {$status ? "FAIL $message" : "pass"}]"
}
drt::check_drc -output_file $report_dir/pdn_drc.rpt
set handle [open $report_dir/pdn_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
report_line $report "grid markers: $markers"
close $report
if {$markers > 0} {
  error "the supply grid breaks the routing rules at $markers places, see $report_dir/pdn_drc.rpt"
}

write_stage pdn
