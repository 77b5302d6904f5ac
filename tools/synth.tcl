lassign $argv out_dir file_list
if {$out_dir eq "" || $file_list eq ""} { error "usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST" }
file mkdir $out_dir

# The first threshold flavour gives the flip-flops.
set flavours {LVT SLVT}
if {[info exists env(SYNTH_VT)] && $env(SYNTH_VT) ne ""} { set flavours $env(SYNTH_VT) }
set threads 8
if {[info exists env(SYNTH_THREADS)] && $env(SYNTH_THREADS) ne ""} { set threads $env(SYNTH_THREADS) }
set_thread_count $threads

# LIBRARIES (SS, 0.63 V, 100 C; macros last, since the first file sets the units)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set suffix {LVT L RVT R SLVT SL}
set libraries {}
foreach flavour $flavours {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_SS_nldm_*.lib.gz]]
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64 fakeregfile_128x64} {
    lappend libraries $lib_dir/$macro.lib
}
read_liberty $libraries

# The equivalence check reads the same libraries.
set library_list [open $out_dir/libraries.txt w]
puts $library_list [join $libraries \n]
close $library_list

# CELLS
# The platform bars the smallest cells and the scan flops. Flip-flops without an SDFH twin
# (DFFHQx4, low-phase, set/reset) and latches are barred too, so that every flip-flop can
# become a scan flop after the floorplan.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
foreach flavour [lrange $flavours 1 end] {
    lappend barred *DFF*_ASAP7_75t_[dict get $suffix $flavour] ICG*_ASAP7_75t_[dict get $suffix $flavour]
}
set_dont_use $barred
set first [dict get $suffix [lindex $flavours 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first H] -low [list TIELOx1_ASAP7_75t_$first L]

# DESIGN
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} { lappend sources $line }
}
close $list_file
read_rtl -top manghen_zns {*}$sources

# Registers keep their names and polarity, including constant and equal ones, so that the
# equivalence check and the sign-off netlist comparison pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cell counts by unit need the hierarchy until the end; the netlist is written flat.
set_keep_hierarchy -all -across

# CONSTRAINTS
set SIGNOFF_MODE func
set SIGNOFF_ROLE slow
read_sdc -read_dir /opt/signoff constraints/manghen_zns.sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells_by_module.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 4 > $out_dir/synth_paths.txt
report_check_types -max_slew -max_capacitance > $out_dir/synth_limits.txt

set cells 0
set area 0.0
set by_flavour [dict create]
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set name [get_property $cell ref_name]
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} { dict incr by_flavour $tag }
}
set summary [open $out_dir/synth_summary.txt w]
puts $summary [format "%-24s %d" standard_cells $cells]
puts $summary [format "%-24s %.2f" standard_cell_area_um2 $area]
foreach {flavour tag} $suffix {
    set count [expr {[dict exists $by_flavour $tag] ? [dict get $by_flavour $tag] : 0}]
    puts $summary [format "%-24s %d (%.1f%%)" ${flavour}_cells $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $summary [format "%-24s %.4f" worst_slack_ps [worst_slack]]
close $summary

# NETLIST
write_netlist -flat $out_dir/synth.v
