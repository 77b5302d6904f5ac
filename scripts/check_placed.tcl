source [file join [file dirname [info script]] .. flow setup.tcl]
load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set breaking [expr {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)}]
set failures 0

proc verdict {rule ok detail} {
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

# STRICT QUERIES
# Every object query of the constraints must match something. A query with -quiet is
# left alone, since the constraints use it where an object is optional.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [strict_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}

# BROKEN CASE
# A constraint on a port that does not exist, a clock left undefined in shift mode and
# one cell with its ground pin cut off.
if {$breaking} {
  set broken_sdc build/check_placed_broken.sdc
  set sdc_text [read [open $::env(SDC_FILE)]]
  set broken [open $broken_sdc w]
  puts $broken $sdc_text
  puts $broken "set_input_delay 100 -clock clk \[get_ports no_such_port\]"
  close $broken
  set ::env(SDC_FILE) $broken_sdc
  set victim [lindex [$block getInsts] 100]
  [$victim findITerm VSS] disconnect
}

# CONSTRAINTS
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_ROLE slow
  set empty_queries {}
  read_sdc $::env(SDC_FILE)
  if {$breaking && $mode eq "shift"} {
    delete_clock [get_clocks reg_clk]
  }
  verdict "queries $mode" [expr {[llength $empty_queries] == 0}] \
    "[llength $empty_queries] constraint queries match nothing [lrange $empty_queries 0 4]"
  verdict "endpoints $mode" [check_setup -unconstrained_endpoints] "no unconstrained endpoint"
  unset_timing_derate
  foreach clock [all_clocks] {
    delete_clock $clock
  }
}

# SUPPLIES
set cut 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr cut
      if {$cut <= 5} {
        puts "  [$inst getName] [[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
verdict supplies [expr {$cut == 0}] "$cut supply pins on no net"

puts "check_placed: $failures failures"
if {$failures} {
  exit 1
}
