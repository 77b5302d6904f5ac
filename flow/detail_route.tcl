source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_scenes global_route
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_sram_hold_margin
set_routing_layers -signal M2-M7 -clock M5-M7

# ROUTE
# Trunks are routed first and give way last, so that they keep to the M5 to M7 guides of the
# global route rather than drop to M4 under the supply straps.
set first_nets {}
foreach net [clock_trunks] {
  lappend first_nets [$net getName]
}
detailed_route -output_drc $report_dir/detail_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M7 -first_nets $first_nets -verbose 1

# TRUNK REROUTE
set trunk_markers [reroute_trunks_off_clock_layers $report_dir/detail_route_trunks_drc.rpt]

# Markers on supply nets are counted apart, since they come from the grid and not the router.
set handle [open $report_dir/detail_route_drc.rpt]
set markers 0
set supply_markers 0
foreach line [split [read $handle] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:.*net:(VDD|VSS)\y} $line]} {
    incr supply_markers
  }
}
close $handle

# The database is written before extraction, which drops the router's patches.
write_stage detail_route

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set report [open $report_dir/detail_route.rpt w]
report_scenes $report
report_line $report "router markers: $markers, of which on VDD or VSS: $supply_markers; after the trunk reroute: $trunk_markers"
close $report
report_clock_skew >> $report_dir/detail_route.rpt
report_clock_latency >> $report_dir/detail_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/detail_route.rpt
report_wire_length -summary -detailed_route >> $report_dir/detail_route.rpt
report_checks -path_delay max -scenes func_slow -format full_clock_expanded >> $report_dir/detail_route.rpt
report_checks -path_delay min -scenes func_fast -format full_clock_expanded >> $report_dir/detail_route.rpt
