# MACRO GROUPS BY INSTANCE NAME
# A wrapper may hold its macro in a generate block of its own (g_macro), which is skipped.
set block [ord::get_db_block]
set data_macros [dict create]
set tag_macros [dict create]
set reorder_macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_map_pipe[./]g_way\[(\d+)\][./]g_slice\[(\d+)\][./]u_data[./](?:g_\w+[./])?u_macro$} $name -> way slice]} {
    dict set data_macros $way,$slice $inst
  } elseif {[regexp {^u_map_pipe[./]g_way\[(\d+)\][./]u_tag[./](?:g_\w+[./])?u_macro$} $name -> way]} {
    dict set tag_macros $way $inst
  } elseif {[regexp {^u_reorder[./]u_(issue_record|completion)[./](?:g_\w+[./])?u_macro$} $name -> role]} {
    dict set reorder_macros $role $inst
  } else {
    error "macro [$inst getName] is not in the floorplan"
  }
}
if {[dict size $data_macros] != 16 || [dict size $tag_macros] != 4 || [dict size $reorder_macros] != 2} {
  error "expected 16 data, 4 tag and 2 reorder macros, found [dict size $data_macros],\
    [dict size $tag_macros] and [dict size $reorder_macros]"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [macro_size [dict get $data_macros 0,0]] data_width data_height
lassign [macro_size [dict get $tag_macros 0]] tag_width tag_height
lassign [macro_size [dict get $reorder_macros issue_record]] record_width record_height

# CORE
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# COLUMNS
# Each group is a mirrored pair around its channel: slice groups 0 and 1, the tag group,
# slice groups 2 and 3. The space left over is shared equally by the five gaps between
# groups and the two edges, where the macros stand back to back.
set channel 10.0
set halo 2.0
set data_group [expr {2 * $data_width + $channel}]
set tag_group [expr {2 * $tag_width + $channel}]
set gap [expr {($core_x1 - $core_x0 - 4 * $data_group - $tag_group) / 6.0}]
if {$gap < $halo} {
  error [format "macro rows need %.1f um, the core is %.1f um wide" \
    [expr {4 * $data_group + $tag_group + 6 * $halo}] [expr {$core_x1 - $core_x0}]]
}

set x [expr {$core_x0 + $gap}]
set group_x {}
foreach width [list $data_group $data_group $tag_group $data_group $data_group] {
  lappend group_x $x
  set x [expr {$x + $width + $gap}]
}
set slice_x [dict create 0 [lindex $group_x 0] 1 [lindex $group_x 1] 2 [lindex $group_x 3] 3 [lindex $group_x 4]]
set tag_x [lindex $group_x 2]

# ROWS
# North strip for the NoC registers, the map channel between the rows, and the rest to the
# south for intake, window, dispatch, zone allocation and reorder.
set free_height [expr {$core_y1 - $core_y0 - 2 * $data_height}]
set north_strip [expr {0.15 * $free_height}]
set map_channel [expr {0.20 * $free_height}]
set row1_y [expr {$core_y1 - $north_strip - $data_height}]
set row2_y [expr {$row1_y - $map_channel - $data_height}]
set south_y1 $row2_y

# Slice channel J spans the space between the two macros of slice J.
proc slice_channel {slice} {
  set x0 [expr {[dict get $::slice_x $slice] + $::data_width}]
  return [list $x0 [expr {$x0 + $::channel}]]
}

# SNAPPING
# Sites are 0.054 um wide and M5 tracks 0.048 um apart: x snaps to their common 0.432 um.
# Rows are 0.27 um high and M4 tracks 0.048 um apart: y snaps to 2.16 um.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
