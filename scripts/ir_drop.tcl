# Static IR drop of VDD and VSS on the final database, fed at bumps over the M9 straps, at
# each speed grade.
#
# Bumps of 16 um stand on a 40 um grid, VDD and VSS alternating like a checkerboard. Each bump
# feeds every M9 strap of its net that its pad covers, at points 2 um apart along the part of
# the strap under the pad. At each grade the SRAMs draw the macro power for IR analysis that
# the grade's limits give, and the cells draw what the typical corner gives at the grade's
# clocks with default activity. The limit, also from the limits, holds for each rail at each
# grade, and VDD is also held to the block's share of it. The script also writes the feed
# points as the sign-off configuration takes them.
#
# IR_DB names the database and IR_DIR the folder for the reports. IR_GRADES lists the grades
# as pairs of speed grade and limits file, and IR_VDD_SHARE gives the share in percent.
# IR_BUMP_PITCH replaces the 40 um bump pitch, for the run that must fail.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(IR_DB)
set ir_dir $::env(IR_DIR)
file mkdir $ir_dir
set block [ord::get_db_block]
set grades $::env(IR_GRADES)
set vdd_share $::env(IR_VDD_SHARE)
if {![string is double -strict $vdd_share]} {
  error "IR_VDD_SHARE '$vdd_share' is not a percentage"
}

# GRADE LIMITS
# The macro power and the limit are read from each grade's locked limits, so that the check
# follows the specification's figures.
proc read_limits {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} {
    error "$file gives no ir_drop_pct"
  }
  if {![regexp -line {^macro_mw\s*=\s*\{([^\}]*)\}} $text -> entries]} {
    error "$file gives no macro_mw"
  }
  set power {}
  foreach entry [split $entries ,] {
    if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> cell milliwatts]} {
      error "$file: cannot read macro_mw entry '$entry'"
    }
    dict set power $cell [expr {$milliwatts / 1000.0}]
  }
  return [list $limit $power]
}

# TYPICAL CORNER
set supply 0.70
set files {}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                      OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                      SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach cell $macro_cells {
  lappend files $platform_dir/lib/NLDM/$cell.lib
}
foreach file $files {
  read_liberty $file
}
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE typical
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, so they take that of a minimum-width wire of
# 0.401 ohm a square, as the sign-off does.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

# BUMPS
set die [$block getDieArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set bump_pitch [expr {[info exists ::env(IR_BUMP_PITCH)] ? double($::env(IR_BUMP_PITCH)) : 40.0}]
set bump_size 16.0
set feed_step 2.0
set columns [expr {int(floor(($die_x - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_y - $bump_size) / $bump_pitch)) + 1}]
set x0 [expr {($die_x - ($columns - 1) * $bump_pitch) / 2.0}]
set y0 [expr {($die_y - ($rows - 1) * $bump_pitch) / 2.0}]

proc m9_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $straps
}

# FEED POINTS
set snippet [open $ir_dir/power_sources.toml w]
puts $snippet "\[power\]"
foreach net_name {VDD VSS} volts [list $supply 0.0] parity {0 1} {
  set net [$block findNet $net_name]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set bump_x [expr {$x0 + $column * $bump_pitch}]
      set bump_y [expr {$y0 + $row * $bump_pitch}]
      set pad_x0 [expr {$bump_x - $bump_size / 2.0}]
      set pad_x1 [expr {$bump_x + $bump_size / 2.0}]
      foreach strap [m9_straps $net] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 <= $pad_x0 || $sx0 >= $pad_x1} {
          continue
        }
        set strap_x [expr {(max($sx0, $pad_x0) + min($sx1, $pad_x1)) / 2.0}]
        for {set offset [expr {-$bump_size / 2.0}]} {$offset <= $bump_size / 2.0} {set offset [expr {$offset + $feed_step}]} {
          set y [expr {$bump_y + $offset}]
          if {$y > $sy0 && $y < $sy1} {
            lappend points [list $strap_x $y]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M9 strap of $net_name lies under a bump"
  }
  set handle [open $ir_dir/$net_name.vsrc w]
  set entries {}
  foreach point $points {
    lassign $point x y
    puts $handle [format "%.3f, %.3f, 0.1, %.3f" $x $y $volts]
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $handle
  puts $snippet "sources.$net_name = \[\n  [join $entries ",\n  "]\n\]"
  set feed_count($net_name) [llength $points]
}
close $snippet

# DROP AT EACH GRADE
set summary [open $ir_dir/ir_drop.rpt w]
set failures 0
foreach {grade limits_file} $grades {
  lassign [read_limits $limits_file] limit macro_power
  set ::SPEED_GRADE $grade
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  report_line $summary [format "grade %s: clk period %.0f ps, limit %s %% (%s), VDD share %s %%" $grade \
    [get_property [get_clocks clk] period] $limit $limits_file $vdd_share]

  set macro_total 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_cells} {
      continue
    }
    if {![dict exists $macro_power $master]} {
      error "$limits_file gives no macro power for $master"
    }
    set watts [dict get $macro_power $master]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_total [expr {$macro_total + $watts}]
  }

  foreach net_name {VDD VSS} volts [list $supply 0.0] {
    set stem $ir_dir/$net_name.$grade
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $ir_dir/$net_name.vsrc -voltage_file $stem.voltage.csv \
      -error_file $stem.errors.rpt

    # Worst drop over every instance pin on the net.
    set handle [open $stem.voltage.csv]
    gets $handle
    set worst 0.0
    set worst_at ""
    while {[gets $handle line] >= 0} {
      set fields [split $line ,]
      set voltage [lindex $fields end]
      if {![string is double -strict $voltage]} {
        continue
      }
      set drop [expr {abs($volts - $voltage)}]
      if {$drop > $worst} {
        set worst $drop
        set worst_at [lrange $fields 0 end-1]
      }
    }
    close $handle
    if {$worst_at eq ""} {
      error "no pin voltage of $net_name in $stem.voltage.csv"
    }
    set percent [expr {100.0 * $worst / $supply}]
    set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    report_line $summary [format "%s %s %-3s worst drop %.2f mV (%.2f %% of %.2f V) at %s, %d feed points" \
      $verdict $grade $net_name [expr {1000 * $worst}] $percent $supply [join $worst_at " "] \
      $feed_count($net_name)]
    if {$net_name eq "VDD"} {
      set verdict [expr {$percent <= $vdd_share ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      report_line $summary [format "%s %s VDD share %.2f %% (at most %s %%)" $verdict $grade $percent $vdd_share]
    }
  }
  report_line $summary [format "grade %s: macros %.1f mW" $grade [expr {1000 * $macro_total}]]
  report_power > $ir_dir/power.$grade.rpt
}
report_line $summary [format "bumps %d x %d at %.0f um, pads %.0f um" $columns $rows $bump_pitch $bump_size]
close $summary
if {$failures > 0} {
  error "$failures rail results drop more than the limit or the VDD share"
}
