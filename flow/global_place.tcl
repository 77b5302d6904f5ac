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

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that no port wire reaches logic. scan_en
# is held by case analysis, which the port buffering leaves out, so it gets its buffer here.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_en_buffer]
set scan_loads [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$scan_enable getITerms] {
  $iterm disconnect
  $iterm connect $scan_loads
}
[$scan_buffer findITerm A] connect $scan_enable
[$scan_buffer findITerm Y] connect $scan_loads
connect_supplies

# PLACEMENT
# The zone table reads and writes every entry from shared buses, so its cells get two sites
# on each side, where others get one, to keep its routes within the tracks around it.
set_placement_padding -instances [get_cells u_zone_alloc.*] -left 2 -right 2
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# REPORT
estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_place.rpt
report_tns >> $report_dir/global_place.rpt
report_design_area >> $report_dir/global_place.rpt
report_checks -path_delay max -format full_clock_expanded >> $report_dir/global_place.rpt

write_stage global_place
