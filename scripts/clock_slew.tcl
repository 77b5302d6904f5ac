# The specification's 45 ps limit on clock nets is written in the SDC as a clock-path maximum
# transition, which the timer's own slew report leaves out, so this check reads the slew at
# every pin of the clock network itself. The network is traced from the clock ports through
# buffers, inverters and clock gates, and must reach every register and SRAM clock pin.
source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : 45.0}]
set margin 3.0

read_db $::env(CLOCK_SLEW_DB)
foreach file [corner_liberty_files $corner] {
  read_liberty $file
}
read_spef $::env(CLOCK_SLEW_SPEF)
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# PLANTED FAULTS
# For the check of the check: one register's clock pin comes off its net, and the leaf
# buffer with the most loads becomes a BUFx2.
if {[info exists ::env(CLOCK_SLEW_BREAK)]} {
  set cut ""
  set weakened ""
  set most 0
  foreach inst [$block getInsts] {
    if {$cut eq "" && [string match SDFH* [[$inst getMaster] getName]]} {
      set cut [$inst findITerm CLK]
      $cut disconnect
    } elseif {[string match clkbuf_leaf_* [$inst getName]]} {
      set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
      if {$loads > $most} {
        set weakened $inst
        set most $loads
      }
    }
  }
  $weakened swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  puts "planted: [[$cut getInst] getName]/CLK taken off its net, [$weakened getName] with [expr {$most - 1}] loads made a BUFx2"
}

# CLOCK NETWORK
set pending {}
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on the clock port $port"
    continue
  }
  lappend pending [$bterm getNet]
}
set pins {}
set register_pins 0
set sram_pins 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[info exists traced([$net getName])]} {
    continue
  }
  set traced([$net getName]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    lappend pins "[$inst getName]/$pin"
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      incr register_pins
    } elseif {[[$inst getMaster] isBlock]} {
      incr sram_pins
    } elseif {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set all_registers 0
set all_srams 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_registers
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        incr all_srams
      }
    }
  }
}
if {$register_pins != $all_registers || $sram_pins != $all_srams} {
  fail "the clock network reaches $register_pins of $all_registers register and $sram_pins of $all_srams SRAM clock pins"
}

# SLEW
set worst 0.0
set worst_pin ""
set over {}
set near 0
foreach name $pins {
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew on $name"
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $name $slew]
  } elseif {$slew > $limit - $margin} {
    incr near
  }
}

puts [format "corner %s, mode %s: %d clock network pins, worst %.2f ps at %s, %d within %.0f ps of the limit" \
  $corner $mode [llength $pins] $worst $worst_pin $near $margin]
foreach item [lsort -real -decreasing -index 1 $over] {
  puts [format "  %-60s %6.2f ps" {*}$item]
}
if {[llength $over]} {
  fail [format "clock slew at %s in %s: %d pins over %.1f ps, worst %.2f ps at %s" \
    $corner $mode [llength $over] $limit $worst $worst_pin]
}
if {$failures == 0} {
  puts [format "PASS clock slew at %s in %s: %.2f ps at most, limit %.1f ps" $corner $mode $worst $limit]
}
exit [expr {$failures > 0}]
