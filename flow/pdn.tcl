source [file join [file dirname [info script]] setup.tcl]
load_stage macros

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, sparse M5 straps down to the rails, and an M8/M9 mesh that
# carries the current and ends in the block pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Default cut arrays break the V6 and V8 spacing rules: 0.078 um between the cuts that the
# M5 to M8 stack puts between M6 and M7, and 0.114 um between M8 and M9.
add_pdn_connect -grid core -layers {M5 M8} -split_cuts {M6 0.078 M7 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Every SRAM takes its own M5 straps across its M4 supply pins, at a pitch that gives even
# the 8.4 um wide register files several of each net, and joins the mesh above.
define_pdn_grid -name sram -macro -cells $macro_cells -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -split_cuts {M6 0.078 M7 0.078}

pdngen

# CHECK
set report [open $report_dir/pdn.rpt w]
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net} message]
  report_line $report "check_power_grid $net: [expr {$status ? "FAIL $message" : "pass"}]"
}
close $report

write_stage pdn
