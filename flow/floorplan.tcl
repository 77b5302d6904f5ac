source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design

# CORE SIZE
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is frozen at the 635 rows and 4,445 sites that the first synthesis gave at 52%
# utilization and 1.4:1. Later netlists keep it and let the utilization move, so that a few
# more cells never round the die past the specification's area.
set row_height 0.270
set site_width 0.054
set rows 635
set sites 4445
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

# The margin is a whole number of 2.16 um steps, the common multiple of the row pitch and of
# the M4 track pitch, so that macros snapped to it have their M4 pins on track.
set margin 2.16
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
connect_supplies

# DATA SELECTS
# The request registers' selects keep their cell until the ready tree takes them over after
# placement; a repair at placement had swapped or remapped them.
set selects 0
foreach inst [$block getInsts] {
  if {[regexp {u_noc_if\.g_(addr|data)_select\\?\[\d+\\?\]\.u_select\.u_select$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr selects
  }
}
if {$selects != 296} {
  error "expected 296 request selects, found $selects"
}

# REPORT
set report [open $report_dir/floorplan.rpt w]
report_line $report [format "std cell area    %10.1f um2" $cell_area]
report_line $report [format "macro area       %10.1f um2" $macro_area]
report_line $report [format "core             %10.3f x %.3f um" $core_width $core_height]
report_line $report [format "aspect           %10.4f" [expr {$core_width / $core_height}]]
report_line $report [format "utilization      %10.2f %% (outline sized at 52 %%)" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
report_line $report [format "rows             %10d" [llength [$block getRows]]]
close $report

write_stage floorplan
