# PATHS
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set platform_dir $::env(PLATFORM_DIR)
file mkdir $report_dir

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_cells {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64}

# Slow corner only: placement is timed at SS, 0.63 V, 100 C, and the SRAMs ship a typical view alone.
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                      SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach cell $macro_cells {
  lappend liberty_files $platform_dir/lib/NLDM/$cell.lib
}

# CELLS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
# Scan flops and clock gates stay free for sizing, since every flop is a scan flop by now.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_libraries
}

proc write_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc report_line {file text} {
  puts $text
  puts $file $text
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
