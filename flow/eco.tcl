source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_scenes detail_route
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_sram_hold_margin
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The extraction rules hold one set of values, which both corners read.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set report [open $report_dir/eco.rpt w]
report_line $report "before the ECO"
report_scenes $report

set before [eco_snapshot]

# REPAIR
# The incremental session of the global router follows every change from here on.
global_route -start_incremental
# Sign-off reads the same extracted wires one corner at a time. The repair keeps 15% of the
# slew limit in hand for what rerouting the repaired nets adds, and sizes up the drivers of
# clock nets, which it does not touch itself.
repair_design_with_scan_enable -slew_margin 15
upsize_clock_drivers 40
repair_timing -setup -setup_margin 40
repair_design_with_scan_enable -slew_margin 15
repair_hold_around_ready -hold_margin 5 -hold_missed_only
buffer_bare_inputs

# LEGALIZE AND ROUTE
lassign [eco_legalize_and_route $before $report_dir/eco_drc.rpt] touched changed_nets markers
set trunk_markers [reroute_trunks_off_clock_layers $report_dir/eco_trunks_drc.rpt]

# The database is written before extraction, which drops the router's patches.
write_stage eco

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_line $report "after the ECO: $touched cells new, resized or moved, $changed_nets nets routed again"
report_scenes $report
report_line $report "router markers: $markers, after the trunk reroute: $trunk_markers"
close $report
report_clock_skew >> $report_dir/eco.rpt
report_clock_latency >> $report_dir/eco.rpt
# The scan enable tree is reported without its case analysis, as sign-off reads its slews.
hold_scan_enable 0
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/eco.rpt
hold_scan_enable 1
report_checks -path_delay max -scenes func_slow -format full_clock_expanded >> $report_dir/eco.rpt
report_checks -path_delay min -scenes func_fast -format full_clock_expanded >> $report_dir/eco.rpt
