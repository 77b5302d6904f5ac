# The model may promise at most 1 ps more slack than the flat block, and lose at most 8 ps.
# Its arcs are tables over the slews and loads at its pins, where the flat block sees each
# port's own wire, so a little interpolation is expected either way. Its clock-to-output
# arcs are written without derates, so the top's derates fall on each whole arc, and at SS
# that leaves the model about 3 to 6 ps pessimistic on outputs.
set optimism_ps 1.0
set pessimism_ps 8.0

source [file join [file dirname [info script]] .. flow handoff_setup.tcl]
set corner $::env(HANDOFF_CORNER)
set stage $::env(HANDOFF_STAGE)
set model $::env(HANDOFF_MODEL)
set table $::env(HANDOFF_WORK)/liberty_flat_$corner.txt
set sdc_file $handoff_dir/${design}_func_$corner.sdc
set failures 0

proc verdict {rule ok detail} {
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

# PORT GROUPS
# Resets are left out, because their bound ignores clock latency, which the model's arcs
# hold inside them.
set groups {
  noc_in {[get_ports -filter "direction == input" noc_*]}
  noc_out {[get_ports -filter "direction == output" noc_*]}
  cmd_in {[get_ports -filter "direction == input" cmd_*]}
  cmd_out {[get_ports -filter "direction == output" cmd_*]}
  disp_in {[get_ports -filter "direction == input" disp_*]}
  disp_out {[get_ports -filter "direction == output" disp_*]}
  app_in {[get_ports -filter "direction == input" app_*]}
  app_out {[get_ports -filter "direction == output" app_*]}
  cpl_in {[get_ports -filter "direction == input" cpl_*]}
  cpl_out {[get_ports -filter "direction == output" cpl_*]}
  gc_in {[get_ports -filter "direction == input" gc_*]}
  gc_out {[get_ports -filter "direction == output" gc_*]}
  reg_in {[get_ports {reg_req reg_write reg_addr* reg_wdata*}]}
  reg_out {[get_ports {reg_ack reg_rdata*}]}
  scan_in {[get_ports scan_in*]}
  scan_out {[get_ports scan_out*]}
}

# Worst slack of each group and check, as {group check slack_ps}.
proc port_slacks {} {
  set slacks {}
  foreach {group ports} $::groups {
    set through [expr {[string match *_in $group] ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths $through [subst $ports] -path_delay $side -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        lappend slacks [list $group $check none]
      } else {
        lappend slacks [list $group $check [format %.2f [get_property [lindex $paths 0] slack]]]
      }
    }
  }
  return $slacks
}

if {$stage eq "flat"} {
  # FLAT BLOCK
  read_handoff_libraries $corner
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/${design}_$corner.spef
  read_sdc $sdc_file
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set handle [open $table w]
  foreach row [port_slacks] {
    puts $handle $row
    puts [format "flat %-9s %-6s %9s ps" {*}$row]
  }
  close $handle
  exit 0
}

# PIN LISTS
# Signal pins of the model, the abstract and the netlist, and the supply pins of the
# model, the abstract and the netlist with supplies.
proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc netlist_ports {file} {
  set ports {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} \
                                        [read_text $file]] {
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  return [lsort $ports]
}

# PLANTED FAULTS
# A copy of the model without its gc_ready pin. Given the other corner's model, it also
# shows that a model of the wrong corner fails.
if {[info exists ::env(HANDOFF_PLANT)]} {
  set lines {}
  set skipping 0
  foreach line [split [read_text $model] \n] {
    if {!$skipping && [regexp {^\s*pin\("gc_ready"\)} $line]} {
      set skipping 1
      set depth 0
    }
    if {$skipping} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      set skipping [expr {$depth > 0}]
      continue
    }
    lappend lines $line
  }
  set model $::env(HANDOFF_PLANT)
  file mkdir [file dirname $model]
  set handle [open $model w]
  puts $handle [join $lines \n]
  close $handle
}

set model_text [read_text $model]
set model_pins [lsort [lmap {match name} [regexp -all -inline -line {^\s*pin\("([^"]+)"\)} $model_text] {set name}]]
set model_supplies [lsort [lmap {match name} [regexp -all -inline -line {^\s*pg_pin\("([^"]+)"\)} $model_text] {set name}]]

set lef_pins {}
set lef_supplies {}
foreach {match name use} [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (\S+) ;} [read_text $handoff_dir/$design.lef]] {
  if {$use in {POWER GROUND}} {
    lappend lef_supplies $name
  } else {
    lappend lef_pins $name
  }
}
set lef_pins [lsort $lef_pins]
set lef_supplies [lsort $lef_supplies]

set netlist_pins [netlist_ports $handoff_dir/$design.v]
set netlist_supplies {}
foreach port [netlist_ports $handoff_dir/${design}_pg.v] {
  if {$port ni $netlist_pins} {
    lappend netlist_supplies $port
  }
}

proc differ {first second} {
  set missing [lmap name $first { if {$name in $second} continue; set name }]
  set extra [lmap name $second { if {$name in $first} continue; set name }]
  set text "missing [llength $missing], extra [llength $extra]"
  if {[llength $missing] + [llength $extra]} {
    append text " ([lrange [concat $missing $extra] 0 3])"
  }
  return $text
}
verdict "pins $corner" [expr {$model_pins eq $lef_pins && $model_pins eq $netlist_pins && [llength $model_pins] > 0}] \
  "model [llength $model_pins], abstract [llength $lef_pins], netlist [llength $netlist_pins];\
   abstract against model: [differ $model_pins $lef_pins]; netlist against model: [differ $model_pins $netlist_pins]"
verdict "supplies $corner" [expr {$model_supplies eq $lef_supplies && $model_supplies eq $netlist_supplies \
                                  && [llength $model_supplies] > 0}] \
  "model {$model_supplies}, abstract {$lef_supplies}, netlist with supplies {$netlist_supplies}"

# WRAPPER
# One instance of the model under a top with the block's ports, connected by name.
set wrapper $::env(HANDOFF_WORK)/liberty_wrapper_$corner.v
set handle [open $wrapper w]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\w+;} \
                    [read_text $handoff_dir/$design.v]]
set names [lmap declaration $declarations { regexp -inline {\w+(?=;)} $declaration }]
puts $handle "module ${design}_wrapper ([join [lsort -unique [join $names]] {, }]);"
foreach declaration $declarations {
  puts $handle "  [string trim $declaration]"
}
puts $handle "  $design u_block ([join [lmap name [lsort -unique [join $names]] {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

read_liberty $model
foreach file [handoff_liberty_files $corner] {
  if {[string match *_INVBUF_LVT_* $file]} {
    read_liberty $file
  }
}
read_verilog $wrapper
link_design ${design}_wrapper

# The exceptions name registers inside the block, which the model no longer has, and so
# does the SRAMs' derate. They are left out of the wrapper's reading. The design-wide
# derates stay, as at the top.
foreach command {set_max_delay set_false_path get_pins get_lib_cells set_timing_derate} {
  rename $command handoff_$command
}
foreach command {set_max_delay set_false_path get_pins get_lib_cells} {
  proc $command {args} {}
}
proc set_timing_derate {args} {
  if {[string is double -strict [lindex $args end]]} {
    handoff_set_timing_derate {*}$args
  }
}
read_sdc $sdc_file
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# SLACK
set flat [dict create]
foreach row [split [string trim [read_text $table]] \n] {
  lassign $row group check slack
  dict set flat $group $check $slack
}
foreach row [port_slacks] {
  lassign $row group check slack
  set reference [dict get $flat $group $check]
  if {$slack eq "none" || $reference eq "none"} {
    verdict "slack $corner $group $check" [expr {$slack eq $reference}] "model $slack, flat $reference"
    continue
  }
  set gap [expr {$slack - $reference}]
  verdict "slack $corner $group $check" [expr {$gap <= $optimism_ps && -$gap <= $pessimism_ps}] \
    [format "model %.2f ps, flat %.2f ps, %+.2f ps (allowed %+.1f to %+.1f ps)" $slack $reference $gap \
       -$pessimism_ps $optimism_ps]
}

puts "check_handoff_liberty $corner: $failures failures"
if {$failures} {
  exit 1
}
