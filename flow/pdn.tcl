source [file join [file dirname [info script]] setup.tcl]
load_stage macros

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, sparse M5 straps down to the rails, and an M8/M9 mesh that
# carries the current and ends in the block pins on M9. The mesh repeats every 10.8 um, so
# that no M5 strap runs more than 10.8 um to a via stack into M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M5 to M8 stack gives each cut its own pad on M6 and M7. At a pitch of 0.16 um the pads
# keep the end-of-line and spacing rules of both layers; closer pads break them.
add_pdn_connect -grid core -layers {M5 M8} -split_cuts {M6 0.16 M7 0.16}
# Default V8 arrays break the cut spacing of the rule deck.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Every SRAM takes its own M5 straps across its M4 supply pins, at a pitch that gives even
# the 8.4 um wide register files several of each net, and joins the mesh above.
define_pdn_grid -name sram -macro -cells $macro_cells -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -split_cuts {M6 0.16 M7 0.16}

pdngen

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
