lassign $argv stage work_dir netlist synth_dir file_list
if {$stage ni {synth placed} || $file_list eq ""} {
    puts stderr "usage: tclsh tools/eqcheck.tcl synth|placed WORK_DIR NETLIST SYNTH_DIR FILE_LIST"
    exit 5
}
set gatesyn [expr {[info exists env(SYNTH)] ? $env(SYNTH) : "gatesyn"}]
set eqcheck [expr {[info exists env(EQ)] ? $env(EQ) : "eqcheck"}]
set threads [expr {[info exists env(EQ_THREADS)] ? $env(EQ_THREADS) : 8}]
set budget [expr {[info exists env(EQ_BUDGET_S)] ? $env(EQ_BUDGET_S) : 3600}]

proc read_lines {path} {
    set channel [open $path]
    set lines {}
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line ne ""} { lappend lines $line }
    }
    close $channel
    return $lines
}

# WORK FOLDER
# eqcheck refuses paths through a symbolic link (build is one) and inputs in its working
# folder, so it runs in the resolved folder with its inputs copied one folder below.
file mkdir $work_dir
set work [exec realpath $work_dir]
file delete -force $work/in
file mkdir $work/in
foreach old [glob -nocomplain $work/eqcheck.log $work/report.json $work/job.yaml] { file delete $old }

set libraries [read_lines $synth_dir/libraries.txt]
set sources [read_lines $file_list]
file copy $synth_dir/stages $work/in/stages

# REFERENCE
set reference_args [list --top manghen_zns -o $work/in/reference.v --findings $work/in/reference.findings]
foreach library $libraries { lappend reference_args --lib $library }
if {$stage eq "placed"} { lappend reference_args --remove-port scan_out }
if {[catch {exec $gatesyn ref {*}$reference_args {*}$sources 2>@stderr} message]} {
    puts stderr "reference not written: $message"
    exit 4
}

# Where the reference holds x, undriven nets or case pragmas, either value may pass there.
set golden_x free
foreach line [read_lines $work/in/reference.findings] {
    if {[lindex $line 0] in {x z undriven full_case parallel_case}} {
        puts "reference finding: $line"
        set golden_x dont_care
    }
}

# NETLIST
set channel [open $netlist]
set text [read $channel]
close $channel
if {$stage eq "placed"} {
    # Drop scan_out from the port list and keep it as a wire, since the chains now drive it.
    set header_end [string first ";" $text [string first "module manghen_zns" $text]]
    set header [string range $text 0 $header_end]
    set changes [regsub {,\s*scan_out\M|\mscan_out\s*,} $header "" header]
    incr changes [regsub {\moutput\s*\[15:0\]\s*scan_out\s*;} $text "wire \[15:0\] scan_out;" text]
    if {$changes != 2} {
        puts stderr "scan_out not found in the netlist header and declarations of $netlist"
        exit 3
    }
    set text $header[string range $text [expr {$header_end + 1}] end]
}
set channel [open $work/in/netlist.v w]
puts -nonewline $channel $text
close $channel

# JOB
set quoted [lmap library $libraries { string cat ' $library ' }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'manghen_zns'"
puts $job "verilog_design2_top: 'manghen_zns'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'reg_clk'\]"
# Two clocks need the control rule off; glitches and crossings are left to sign-off.
puts $job "control_rule: off"
if {$stage eq "placed"} { puts $job "constants: {scan_en: 0}" }
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: $budget"
puts $job "threads: $threads"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# RUN
# Only exit 0 is a proof. 1 is a difference, 2 no answer, 3 to 5 a refused input or setup.
cd $work
set status [catch {exec $eqcheck --config job.yaml >@stdout 2>@stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code]} { set code 5 }
    puts stderr "eqcheck $stage: exit $code"
    exit $code
}
puts "eqcheck $stage: equivalent"
