# Static IR drop of VDD and VSS on the final database, fed at bumps over the M9 straps.
#
# Bumps of 16 um stand on a 40 um grid, VDD and VSS alternating like a checkerboard. Each bump
# feeds every M9 strap of its net that its pad covers, at points 2 um apart along the part of
# the strap under the pad. The SRAMs draw
# their planned power (4 mW for a 256x64 macro, 2 mW for the others), and the cells draw what
# the typical corner gives at the constraints' clocks with default activity. The limit is 2%
# of the supply on each rail. The script also writes the feed points as the sign-off
# configuration takes them.
#
# IR_DB names the database and IR_DIR the folder for the reports.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(IR_DB)
set ir_dir $::env(IR_DIR)
file mkdir $ir_dir
set block [ord::get_db_block]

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
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, so they take that of a minimum-width wire of
# 0.401 ohm a square, as the sign-off does.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
estimate_parasitics -placement

# MACRO POWER
set macro_power {fakeram_256x64 0.004 fakeram7_256x34 0.002 fakeregfile_64x64 0.002 fakeregfile_128x64 0.002}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    set macro_total [expr {$macro_total + [dict get $macro_power $master]}]
  }
}

# BUMPS
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set bump_pitch 40.0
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

set summary [open $ir_dir/ir_drop.rpt w]
set snippet [open $ir_dir/power_sources.toml w]
puts $snippet "\[power\]"
set failures 0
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
  set vsrc_file $ir_dir/$net_name.vsrc
  set handle [open $vsrc_file w]
  set entries {}
  foreach point $points {
    lassign $point x y
    puts $handle [format "%.3f, %.3f, 0.1, %.3f" $x $y $volts]
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $handle
  puts $snippet "sources.$net_name = \[\n  [join $entries ",\n  "]\n\]"

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $vsrc_file -voltage_file $ir_dir/$net_name.voltage.csv \
    -error_file $ir_dir/$net_name.errors.rpt

  # Worst drop over every instance pin on the net.
  set handle [open $ir_dir/$net_name.voltage.csv]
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
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= 2.0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  report_line $summary [format "%s %-3s worst drop %.2f mV (%.2f %% of %.2f V) at %s, %d feed points" \
    $verdict $net_name [expr {1000 * $worst}] $percent $supply [join $worst_at " "] [llength $points]]
}
report_line $summary [format "bumps %d x %d at %.0f um, pads %.0f um; macros %.0f mW" \
  $columns $rows $bump_pitch $bump_size [expr {1000 * $macro_total}]]
close $summary
close $snippet
report_power > $ir_dir/power.rpt
if {$failures > 0} {
  error "$failures supply nets drop more than 2%"
}
