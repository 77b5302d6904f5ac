source [file join [file dirname [info script]] setup.tcl]
load_stage scan_swap
read_sdc $::env(SDC_FILE)

# PARASITIC ESTIMATE
source $platform_dir/setRC.tcl
# Clock trunks are planned on M5 to M7, so clock wires are estimated as M5 rather than by
# the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

# PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# REPORT
estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_place.rpt
report_tns >> $report_dir/global_place.rpt
report_design_area >> $report_dir/global_place.rpt
report_checks -path_delay max -format full_clock_expanded >> $report_dir/global_place.rpt

write_stage global_place
