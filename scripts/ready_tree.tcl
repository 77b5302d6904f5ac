source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(READY_TREE_DB)
set block [ord::get_db_block]
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# FAULTS
# READY_TREE_BREAK plants, in the loaded copy only, a group inverter resized by one drive, a
# buffer between a group inverter and one select, and a select fed from outside the tree.
if {[info exists ::env(READY_TREE_BREAK)]} {
  set resized [$block findInst ready_tree_group2_true]
  set padded [$block findInst ready_tree_group5_complement]
  set strayed [$block findInst ready_tree_group9_true]
  if {$resized eq "NULL" || $padded eq "NULL" || $strayed eq "NULL"} {
    error "no tree cells to break"
  }
  foreach inst [list $resized $padded $strayed] {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
  $resized swapMaster [[ord::get_db] findMaster INVx11_ASAP7_75t_SL]
  foreach iterm [[[$padded findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set select [$iterm getInst]
    }
  }
  $select setDoNotTouch 0
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] planted_tree_pad]
  set pad_net [odb::dbNet_create $block planted_tree_pad_net]
  [$select findITerm B1] disconnect
  [$select findITerm B1] connect $pad_net
  [$pad findITerm A] connect [[$padded findITerm Y] getNet]
  [$pad findITerm Y] connect $pad_net
  $pad setLocation {*}[$select getLocation]
  $pad setPlacementStatus PLACED
  foreach iterm [[[$strayed findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set stray [$iterm getInst]
      $stray setDoNotTouch 0
      set port_net [[$block findBTerm noc_req_ready] getNet]
      $port_net setDoNotTouch 0
      [$stray findITerm A1] disconnect
      [$stray findITerm A1] connect $port_net
      break
    }
  }
}

# STRUCTURE
# Each select's A1 and B1 must trace back to the port through the tree's own cells, one cell
# at each level, every cell with the master that the tree gave it. The true tree has one
# inverter more, between its gate and its driver.
set levels {
  true {group quarter half driver invert gate}
  complement {group quarter half driver gate}
}
proc driver_cell {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
proc kept_master {inst} {
  set property [odb::dbStringProperty_find $inst ready_tree_master]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

set selects {}
foreach inst [$block getInsts] {
  if {[regexp {u_noc_if\.g_(addr|data)_select\\?\[\d+\\?\]\.u_select\.u_select$} [$inst getName]]} {
    lappend selects $inst
  }
}
if {[llength $selects] != 296} {
  fail "expected 296 request selects, found [llength $selects]"
}

set port_net [[$block findBTerm noc_req_ready] getNet]
set reached 0
set cells_seen [dict create]
set paths [dict create]
foreach select $selects {
  set ok 1
  if {[kept_master $select] ne [[$select getMaster] getName]} {
    fail "[$select getName] is [[$select getMaster] getName], the tree gave it [kept_master $select]"
    set ok 0
  }
  set flop ""
  foreach iterm [[[$select findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      if {$flop ne "" || [[$iterm getMTerm] getName] ne "D"} {
        fail "[$select getName] drives more than one register's data pin"
        set ok 0
      }
      set flop [$iterm getInst]
    }
  }
  foreach pin {A1 B1} polarity {true complement} {
    set chain [list [$select getName]]
    set iterm [$select findITerm $pin]
    foreach level [dict get $levels $polarity] {
      set cell [driver_cell $iterm]
      set pattern "^ready_tree_${level}\\d*_$polarity\$"
      if {$cell eq "" || ![regexp $pattern [$cell getName]]} {
        fail "[$select getName]/$pin reaches [expr {$cell eq "" ? "no driver" : [$cell getName]}] where the tree's $level level should be"
        set ok 0
        break
      }
      if {[kept_master $cell] ne [[$cell getMaster] getName]} {
        if {![dict exists $cells_seen [$cell getName]]} {
          fail "[$cell getName] is [[$cell getMaster] getName], the tree gave it [kept_master $cell]"
        }
        set ok 0
      }
      dict set cells_seen [$cell getName] $level
      lappend chain [$cell getName]
      set iterm [$cell findITerm A]
    }
    if {$ok} {
      set buffer [driver_cell $iterm]
      if {$buffer eq "" || [[[$buffer findITerm A] getNet] getName] ne [$port_net getName]} {
        fail "the $polarity gate of [$select getName] is not fed by the port buffer"
        set ok 0
      }
      lappend chain [$buffer getName] noc_req_ready
      dict set paths [$select getName] $pin [lreverse $chain]
    }
  }
  if {$ok} {
    incr reached
  }
}
puts "selects reached through the tree: $reached of [llength $selects]"
foreach level [lreverse [dict get $levels true]] {
  set count [llength [lsearch -all [dict values $cells_seen] $level]]
  puts [format "level %-8s %3d cells" $level $count]
}
set example [lindex [dict keys $paths] 0]
if {$example ne ""} {
  puts "path of [lindex [split $example .] end-2]: [join [dict get $paths $example A1] { > }]"
}

# BRANCH SPREAD
# Late arrival at SS at every select pin, counted from the port, with sign-off's parasitics and
# the slow corner's derates.
foreach file [corner_liberty_files SS] {
  read_liberty $file
}
read_spef $::env(READY_TREE_SPEF)
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE slow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set port_arrival [get_property [get_ports noc_req_ready] arrival_max_rise]
set delays {}
foreach select $selects {
  foreach pin {A1 B1} {
    set sta_pin [get_pins [$select getName]/$pin]
    set arrival [expr {max([get_property $sta_pin arrival_max_rise], [get_property $sta_pin arrival_max_fall])}]
    lappend delays [expr {$arrival - $port_arrival}]
  }
}
set delays [lsort -real $delays]
set spread [expr {[lindex $delays end] - [lindex $delays 0]}]
puts [format "branch delay at SS, port to select pin: %.1f to %.1f ps, spread %.1f ps" [lindex $delays 0] [lindex $delays end] $spread]
set spread_limit [expr {[info exists ::env(READY_TREE_SPREAD_PS)] ? $::env(READY_TREE_SPREAD_PS) : 15.0}]
if {$spread > $spread_limit} {
  fail [format "branch spread %.1f ps is over %.1f ps" $spread $spread_limit]
}

if {$failures} {
  puts "FAIL ready tree: $failures faults"
  exit 1
}
puts "PASS ready tree"
