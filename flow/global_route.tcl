source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_scenes cts
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set_sram_hold_margin

# ROUTING LAYERS
# Signals stay on M2 to M7, and M8 and M9 carry only the supply mesh. Trunks of the clock
# tree keep to M5 to M7.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The clock range above leaves out the nets behind clock gates, which the router counts as
# signals, so every trunk is given its layers by name.
foreach net [clock_trunks] {
  set_net_routing -layers M5-M7 [get_nets [$net getName]]
}

# ROUTE
global_route -congestion_report_file $report_dir/global_route_congestion.rpt -allow_congestion -verbose

# REPAIR
# Repairs on the routed estimate move cells, so the routes of the nets they touch are
# updated at the end of the incremental session. Setup is repaired up to 40 ps of slack,
# since sign-off read the worst path 4 to 5 ps below the flow's own figure, and the paths
# into the NoC request clock gate met with less would bring sign-off under 30 ps. Hold
# buffers that outlived their need come out before hold is repaired again, first on short
# branches, as at the clock tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_scan_enable -slew_margin 15
upsize_clock_drivers 38
repair_timing -setup -setup_margin 40
puts "hold buffers removed: [remove_excess_hold_buffers 15]"
repair_design_with_scan_enable -slew_margin 15
repair_hold_around_ready -hold_margin 5 -hold_missed_only -setup_margin 120
repair_hold_around_ready -hold_margin 5 -hold_missed_only
buffer_bare_inputs
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion.rpt

# REPORT
estimate_parasitics -global_routing
set report [open $report_dir/global_route.rpt w]
report_scenes $report
set handle [open $report_dir/global_route_congestion.rpt]
set overflow [regexp -all {violation type} [read $handle]]
close $handle
report_line $report "overflow: $overflow gcell edges over the adjusted capacity"
close $report
report_clock_skew >> $report_dir/global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/global_route.rpt
report_wire_length -summary -global_route >> $report_dir/global_route.rpt
report_checks -path_delay max -scenes func_slow -format full_clock_expanded >> $report_dir/global_route.rpt
report_checks -path_delay min -scenes func_fast -format full_clock_expanded >> $report_dir/global_route.rpt

write_stage global_route

# Detailed routing is not started on a global route that leaves more than a few gcell edges
# over their adjusted capacity: such a route ends with shorts, after hours.
if {$overflow > 50} {
  error "global route overflow on $overflow gcell edges, at most 50 allowed"
}
