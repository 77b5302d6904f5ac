source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $::env(CORNER)
set role [dict get {SS slow FF fast} $corner]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# SESSION
foreach file [corner_liberty_files $corner] {
  read_liberty $file
}
read_db $::env(RELEASE_DB)
read_spef $::env(SPEF)
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE $role
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $out_dir/ready_$corner.txt w]

# REFERENCE AND PORT
set reference [lindex [at_mean_arrival clk] 3]
report_line $report [format "reference %s late %.1f early %.1f" [get_full_name $reference] \
  [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
set port [$block findBTerm noc_req_ready]
set port_box [$port getBBox]
report_line $report [format "port noc_req_ready at %.1f %.1f" [um [$port_box xCenter]] [um [$port_box yCenter]]]
set die [$block getDieArea]
report_line $report [format "die %.1f x %.1f" [um [$die dx]] [um [$die dy]]]

# READY LOADS
# Every flop whose D cone holds the port, with its place, clock and slacks.
set ends [get_fanout -from [get_ports noc_req_ready] -endpoints_only -flat]
set cone_cells [get_fanout -from [get_ports noc_req_ready] -flat -only_cells]
report_line $report "cone cells [llength $cone_cells], ends [llength $ends]"
set flops [open $out_dir/flops_$corner.tsv w]
puts $flops "name\tmaster\tx\ty\tclock_net\tclock_late\tclock_early\tsetup_slack\thold_slack"
foreach pin $ends {
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  set clock_pin [get_pins $inst_name/CLK]
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x y
  puts $flops [format "%s\t%s\t%.2f\t%.2f\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $inst_name $master [um $x] [um $y] $clock_net \
    [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $flops

# GATED REQUEST FLOPS
set gated_clock_pins [get_fanout -from [get_pins u_map_pipe.u_noc_if.u_request_gate.u_icg/GCLK] -endpoints_only]
set gated {}
set capture_late {}
set capture_early {}
foreach pin $ends {
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set clock_pin [get_pins $inst_name/CLK]
  if {[lsearch -exact [lmap p $gated_clock_pins { get_full_name $p }] [get_full_name $clock_pin]] < 0} { continue }
  lassign [[$block findInst $inst_name] getLocation] x y
  lappend gated [list $inst_name [um $x] [um $y]]
  lappend capture_late [get_property $clock_pin arrival_max_rise]
  lappend capture_early [get_property $clock_pin arrival_min_rise]
}
set reference_late [get_property $reference arrival_max_rise]
set reference_early [get_property $reference arrival_min_rise]
set measured_setup_ocv [expr {$reference_late - [tcl::mathfunc::min {*}$capture_early]}]
set measured_hold_ocv [expr {[tcl::mathfunc::max {*}$capture_late] - $reference_early}]
report_line $report [format "gated request flops %d, clock late %.1f..%.1f early %.1f..%.1f, OCV setup %.1f hold %.1f" [llength $gated] \
  [tcl::mathfunc::min {*}$capture_late] [tcl::mathfunc::max {*}$capture_late] [tcl::mathfunc::min {*}$capture_early] \
  [tcl::mathfunc::max {*}$capture_early] $measured_setup_ocv $measured_hold_ocv]

# REGISTER MEAN
set sum_late 0.0
set sum_early 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  if {[get_name [get_property $pin clocks]] ne "clk"} { continue }
  set sum_late [expr {$sum_late + [get_property $pin arrival_max_rise]}]
  set sum_early [expr {$sum_early + [get_property $pin arrival_min_rise]}]
  incr count
}
report_line $report [format "register mean of %d late %.1f early %.1f" $count [expr {$sum_late / $count}] [expr {$sum_early / $count}]]

report_checks -path_delay max -from [get_ports noc_req_ready] -format full_clock_expanded -digits 1 > $out_dir/ready_max_$corner.rpt
report_checks -path_delay min -from [get_ports noc_req_ready] -format full_clock_expanded -digits 1 > $out_dir/ready_min_$corner.rpt
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" u_map_pipe.u_noc_if.noc_req_*] -filter "name == D"] -from [get_ports noc_req_ready] -format full_clock_expanded -digits 1 > $out_dir/ready_min_request_$corner.rpt
report_checks -path_delay max -to [get_pins u_map_pipe.u_noc_if.u_request_gate.u_icg/ENA] -format full_clock_expanded -digits 1 > $out_dir/gate_enable_$corner.rpt

# LIBERTY TABLES
# Reads the NLDM tables of the named cells from a kit file, into liberty(cell,...) entries.
proc load_cells {file cells} {
  global liberty
  set channel [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  foreach cell $cells {
    set start [string first "cell ($cell)" $text]
    if {$start < 0} { continue }
    set stop [string first "\n  cell (" $text [expr {$start + 10}]]
    if {$stop < 0} { set stop [string length $text] }
    set liberty($cell,found) 1
    set pin ""
    set table ""
    foreach line [split [string range $text $start $stop] "\n"] {
      if {[regexp {^\s*pin \((\w+)\)} $line - pin]} {
        set related ""
        set kind ""
        continue
      }
      if {$pin eq ""} { continue }
      if {[regexp {^\s*capacitance : ([0-9.]+);} $line - cap] && ![info exists liberty($cell,$pin,cap)]} {
        set liberty($cell,$pin,cap) $cap
      } elseif {[regexp {^\s*timing \(\)} $line]} {
        set related ""
        set kind ""
      } elseif {[regexp {^\s*related_pin : "(\w+)"} $line - related]} {
      } elseif {[regexp {^\s*timing_type : (\w+);} $line - kind]} {
      } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint) \(} $line - table]} {
        set rows {}
        set index_1 {}
        set index_2 {}
      } elseif {$table ne ""} {
        if {[regexp {index_1 \("([^"]*)"\)} $line - list]} {
          set index_1 [split_numbers $list]
        } elseif {[regexp {index_2 \("([^"]*)"\)} $line - list]} {
          set index_2 [split_numbers $list]
        } elseif {[regexp {^\s*"([^"]*)"} $line - list]} {
          lappend rows [split_numbers $list]
        } elseif {[regexp {^\s*\);} $line]} {
          if {[llength $index_2] == 0} {
            set index_2 {0 1}
            set rows [lmap row $rows { list [lindex $row 0] [lindex $row 0] }]
          }
          if {[llength $index_1] == 1} {
            set index_1 [list [lindex $index_1 0] [expr {[lindex $index_1 0] + 1}]]
            lappend rows [lindex $rows 0]
          }
          lappend liberty($cell,$related,$pin,$kind,$table) [list $index_1 $index_2 $rows]
          set table ""
        } elseif {[regexp {^\s*values \(\s*"([^"]*)"} $line - list]} {
          lappend rows [split_numbers $list]
        }
      }
    }
  }
}

proc split_numbers {text} {
  return [regexp -all -inline {[-0-9.eE]+} $text]
}

proc split_values {text} {
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} $text] {
    lappend rows [split_numbers $row]
  }
  return $rows
}

proc bracket {index value} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$value < [lindex $index [expr {$i + 1}]]} { break }
  }
  set low [lindex $index $i]
  set high [lindex $index [expr {$i + 1}]]
  return [list $i [expr {($value - $low) / ($high - $low)}]]
}

proc interpolate {table x y} {
  lassign $table index_1 index_2 values
  lassign [bracket $index_1 $x] i u
  lassign [bracket $index_2 $y] j v
  set a [lindex $values $i $j]
  set b [lindex $values $i [expr {$j + 1}]]
  set c [lindex $values [expr {$i + 1}] $j]
  set d [lindex $values [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $u) * (1 - $v) * $a + (1 - $u) * $v * $b + $u * (1 - $v) * $c + $u * $v * $d}]
}

# Delay and output transition of an arc for an output edge; the worst of its conditions
# when late, the best when early.
proc arc {cell from to edge slew load {side late}} {
  global liberty
  set delays {}
  set slews {}
  foreach kind {"" combinational} {
    set delay_key "$cell,$from,$to,$kind,cell_$edge"
    if {![info exists liberty($delay_key)]} { continue }
    lappend delays {*}[lmap table $liberty($delay_key) { interpolate $table $slew $load }]
    lappend slews {*}[lmap table $liberty($cell,$from,$to,$kind,${edge}_transition) { interpolate $table $slew $load }]
  }
  if {[llength $delays] == 0} { error "no arc from $from to $to of $cell" }
  set pick [expr {$side eq "late" ? "max" : "min"}]
  return [list [tcl::mathfunc::$pick {*}$delays] [tcl::mathfunc::$pick {*}$slews]]
}

# Setup or hold of a data pin for a data edge, at data and clock transition.
proc constraint {cell pin kind edge data_slew clock_slew} {
  global liberty
  set key "$cell,CLK,$pin,${kind}_rising,${edge}_constraint"
  return [tcl::mathfunc::max {*}[lmap table $liberty($key) { interpolate $table $data_slew $clock_slew }]]
}

proc pin_cap {cell pin} {
  global liberty
  return $liberty($cell,$pin,cap)
}

# TREE ESTIMATE
# Layer RC from the kit's setRC values, in kohm and fF per um.
set layer_rc {M6 {0.0118619 0.176146} M5 {0.0193005 0.171593} M4 {0.0203083 0.189434} local {0.0323151 0.173323}}
set group_count 16
set tree_cells {
  port   BUFx4f_ASAP7_75t_SL
  root   OR2x6_ASAP7_75t_SL
  upper  BUFx16f_ASAP7_75t_SL
  middle BUFx12f_ASAP7_75t_SL
  true   BUFx6f_ASAP7_75t_SL
  false  INVx5_ASAP7_75t_SL
  select AOI22x1_ASAP7_75t_SL
}
if {[info exists ::env(TREE_CELLS)]} {
  set tree_cells $::env(TREE_CELLS)
}

proc wire {layer length} {
  lassign [dict get $::layer_rc $layer] r c
  return [list [expr {$r * $length}] [expr {$c * $length}]]
}

# Elmore delay of a symmetric binary wire tree: segment lengths from the driver down, and
# the pin load at each end.
proc tree_delay {layer segments sink_cap} {
  set below $sink_cap
  set delay 0.0
  set total 0.0
  foreach length [lreverse $segments] {
    lassign [wire $layer $length] r c
    set delay [expr {$delay + $r * ($c / 2 + $below)}]
    set below [expr {2 * ($c + $below)}]
  }
  return [list $delay $below]
}

proc stage {cell from edge slew load wire_delay side} {
  lassign [arc $cell $from Y $edge $slew $load $side] delay out_slew
  set end_slew [expr {sqrt($out_slew ** 2 + (2.2 * $wire_delay) ** 2)}]
  return [list [expr {$delay}] $end_slew $out_slew]
}

proc cell_file {cell corner} {
  set group [expr {[regexp {^(OR|NOR|NAND|AND)} $cell] ? "SIMPLE" : [string match {AO*} $cell] ? "AO" : "INVBUF"}]
  set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
  return $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_SLVT_${corner}_nldm_$date.lib.gz
}

# Group the gated request flops by place: equal counts along x.
proc make_groups {flops count} {
  set sorted [lsort -real -index 1 $flops]
  set total [llength $sorted]
  set groups {}
  for {set g 0} {$g < $count} {incr g} {
    set first [expr {($g * $total) / $count}]
    set last [expr {(($g + 1) * $total) / $count - 1}]
    set members [lrange $sorted $first $last]
    set xs [lmap f $members { lindex $f 1 }]
    set ys [lmap f $members { lindex $f 2 }]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend groups [list [llength $members] $cx $cy $span $members]
  }
  return $groups
}

# Arrival at the select outputs of one group for a ready edge, nominal, per leg as
# {cells nets select_slew leg_slew}.
proc inverting {cell} {
  return [regexp {^(INV|NAND|NOR|AOI|OAI)} $cell]
}

proc branch {side edge port_delay port_slew group levels} {
  global tree_cells
  lassign $group size cx cy span
  set flip [dict create rise fall fall rise]
  set cells $port_delay
  set nets 0.0
  set slew $port_slew
  set pair_pin [expr {[pin_cap [dict get $tree_cells true] A] + [pin_cap [dict get $tree_cells false] A]}]
  set chain [list port M5 {5.0} [pin_cap [dict get $tree_cells root] A] \
                  root M5 {2.0} [pin_cap [dict get $tree_cells upper] A] \
                  upper M6 [dict get $levels upper] [pin_cap [dict get $tree_cells middle] A] \
                  middle M6 [dict get $levels lower] $pair_pin]
  set slews {}
  foreach {key layer segments sink} $chain {
    set cell [dict get $tree_cells $key]
    if {[inverting $cell]} { set out_edge [dict get $flip $edge] } else { set out_edge $edge }
    lassign [tree_delay $layer $segments $sink] wire_delay load
    lassign [stage $cell A $out_edge $slew $load $wire_delay $side] delay slew out_slew
    set cells [expr {$cells + $delay}]
    set nets [expr {$nets + $wire_delay}]
    set edge $out_edge
    lappend slews $key [format %.1f $out_slew]
  }
  set select [dict get $tree_cells select]
  set result {}
  foreach {leg select_pin} {true A1 false B1} {
    set cell [dict get $tree_cells $leg]
    set leg_edge [expr {[inverting $cell] ? [dict get $flip $edge] : $edge}]
    set pins [expr {$size * [pin_cap $select $select_pin]}]
    lassign [wire local $span] r c
    set local [expr {$r * ($c / 2 + $pins)}]
    lassign [stage $cell A $leg_edge $slew [expr {$c + $pins}] $local $side] delay leg_slew out_slew
    lassign [arc $select $select_pin Y [dict get $flip $leg_edge] $leg_slew 0.7 $side] select_delay d_slew
    lappend result $leg [list [expr {$cells + $delay + $select_delay}] [expr {$nets + $local}] $d_slew $out_slew $slews]
  }
  return $result
}

# Equal segment lengths at each level: the longest of each level, the vertical step folded in.
proc level_lengths {groups} {
  set middles {}
  for {set m 0} {$m < 4} {incr m} {
    set quarter [lrange $groups [expr {4 * $m}] [expr {4 * $m + 3}]]
    set xs [lmap g $quarter { lindex $g 1 }]
    lappend middles [list [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}] $xs]
  }
  set root_x [expr {([lindex $middles 1 0] + [lindex $middles 2 0]) / 2}]
  set left [expr {([lindex $middles 0 0] + [lindex $middles 1 0]) / 2}]
  set right [expr {([lindex $middles 2 0] + [lindex $middles 3 0]) / 2}]
  set first [expr {max($root_x - $left, $right - $root_x)}]
  set second [expr {max($left - [lindex $middles 0 0], [lindex $middles 1 0] - $left, [lindex $middles 2 0] - $right, [lindex $middles 3 0] - $right)}]
  set third 0.0
  set fourth 0.0
  foreach middle $middles {
    lassign $middle mx xs
    set near [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
    set far [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]
    set third [expr {max($third, $mx - $near, $far - $mx)}]
    set fourth [expr {max($fourth, $near - [lindex $xs 0], [lindex $xs 1] - $near, $far - [lindex $xs 2], [lindex $xs 3] - $far)}]
  }
  return [list root_x $root_x middles [lmap m $middles { lindex $m 0 }] upper [list [expr {$first + 3.0}] $second] lower [list [expr {$third + 1.0}] $fourth]]
}

# BRANCHES
# OCV and the flop's library setup and hold come from the environment where given, and from
# this session otherwise.
foreach {key cell} $tree_cells {
  load_cells [cell_file $cell $corner] [list $cell]
}
set setup_ocv [expr {[info exists ::env(SETUP_OCV)] ? $::env(SETUP_OCV) : $measured_setup_ocv}]
set hold_ocv [expr {[info exists ::env(HOLD_OCV)] ? $::env(HOLD_OCV) : $measured_hold_ocv}]
set setup_time $::env(SETUP_TIME)
set hold_time $::env(HOLD_TIME)
set port_delay [dict create late $::env(PORT_LATE) early $::env(PORT_EARLY)]
set derate [dict get {SS {late {1.134 1.05} early {0.95 0.95}} FF {late {1.05 1.05} early {0.95 0.95}}} $corner]
set groups [make_groups $gated $group_count]
set levels [level_lengths $groups]
report_line $report [format "root at x %.1f, middles at %s, upper segments %s um, lower segments %s um" [dict get $levels root_x] \
  [lmap x [dict get $levels middles] { format %.1f $x }] [lmap x [dict get $levels upper] { format %.1f $x }] [lmap x [dict get $levels lower] { format %.1f $x }]]
foreach side {late early} {
  set nominal($side) {}
  set derated($side) {}
}
set mismatch {}
foreach group $groups {
  lassign $group size cx cy span
  set line [format "group %2d flops at %5.1f %5.1f span %4.1f um:" $size $cx $cy $span]
  foreach side {late early} {
    lassign [dict get $derate $side] cell_derate net_derate
    foreach edge {rise fall} {
      set legs {}
      foreach {leg values} [branch $side $edge [dict get $port_delay $side] 10.0 $group $levels] {
        lassign $values cells nets select_slew leg_slew
        lappend nominal($side) [expr {$cells + $nets}]
        lappend derated($side) [expr {$cell_derate * $cells + $net_derate * $nets}]
        lappend legs [expr {$cells + $nets}]
        append line [format " %s %s %s %.1f (%.1f, leg slew %.1f)" $side $edge $leg [expr {$cells + $nets}] \
          [expr {$cell_derate * $cells + $net_derate * $nets}] $leg_slew]
      }
      lappend mismatch [expr {abs([lindex $legs 0] - [lindex $legs 1])}]
    }
  }
  report_line $report $line
}
set late_max [tcl::mathfunc::max {*}$derated(late)]
set early_min [tcl::mathfunc::min {*}$derated(early)]
report_line $report [format "branches nominal late %.1f..%.1f early %.1f..%.1f, derated late max %.1f early min %.1f, leg mismatch up to %.1f" \
  [tcl::mathfunc::min {*}$nominal(late)] [tcl::mathfunc::max {*}$nominal(late)] [tcl::mathfunc::min {*}$nominal(early)] \
  [tcl::mathfunc::max {*}$nominal(early)] $late_max $early_min [tcl::mathfunc::max {*}$mismatch]]
report_line $report [format "setup slack %.1f (OCV %.1f, setup %.1f), hold slack %.1f (OCV %.1f, hold %.1f)" \
  [expr {250.0 - $setup_ocv - $setup_time - $late_max}] $setup_ocv $setup_time \
  [expr {$early_min - $hold_ocv - 10.0 - $hold_time}] $hold_ocv $hold_time]
close $report
