source [file join [file dirname [info script]] setup.tcl]
load_stage scan_stitch
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# REPAIR
# Slew, capacitance and fanout repair builds the buffer tree of scan_en, which reaches every
# flop and clock gate.
estimate_parasitics -placement
repair_design_with_scan_enable -slew_margin 15

# The slew buffers of repair_design take no account of slack, and some land on the long
# write-data nets into the SRAMs, so setup is repaired right after them.
repair_timing -setup
repair_design_with_scan_enable -slew_margin 15
connect_supplies

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_worst_slack -max > $report_dir/detail_place.rpt
report_tns >> $report_dir/detail_place.rpt
report_design_area >> $report_dir/detail_place.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/detail_place.rpt
report_checks -path_delay max -format full_clock_expanded >> $report_dir/detail_place.rpt

write_stage detail_place
file mkdir $build_dir/place
write_verilog $build_dir/place/placed.v
