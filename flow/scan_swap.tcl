source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net on port scan_en"
}

# Each plain flop is rebuilt as the scan flop of the same drive and threshold flavour under
# its own name, so that register names still match the RTL. SDFH has only QN: a DFFHQ with
# a true Q output gets an inverter behind it.
proc replace_flop {inst scan_name} {
  global block db scan_enable
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach pin {CLK D} {
    if {[dict exists $nets $pin]} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {[dict exists $nets QN]} {
    [$scan findITerm QN] connect [dict get $nets QN]
  } elseif {[dict exists $nets Q]} {
    regexp {_ASAP7_75t_\w+$} $scan_name flavour
    set inverted [odb::dbNet_create $block "${name}__qn"]
    set inverter [odb::dbInst_create $block [$db findMaster INVx2$flavour] "${name}__q"]
    [$scan findITerm QN] connect $inverted
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect [dict get $nets Q]
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
}

# SWAP
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN?(x\d)(_ASAP7_75t_\w+)$} $master -> drive flavour]} {
    replace_flop $inst SDFH$drive$flavour
    incr swapped
  } elseif {[string match DFF* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left] > 0} {
  error "flops with no scan twin: [join [lrange $left 0 9] {, }]"
}
connect_supplies

# REPORT
set report [open $report_dir/scan_swap.rpt w]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
report_line $report "flops swapped      $swapped"
report_line $report "scan flops         $scan_flops"
report_line $report "scan_en loads      [llength [$scan_enable getITerms]]"
close $report

write_stage scan_swap
