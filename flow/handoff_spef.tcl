source [file join [file dirname [info script]] handoff_setup.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_def $::env(HANDOFF_DEF)

# EXTRACTION
# As sign-off extracts: the kit's rules, with the via resistances of the platform's RC
# settings, which need a library's units. The rules hold one set of values, so the slow and
# the fast corner get the same parasitics.
read_liberty [lindex [corner_liberty_files SS] 0]
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/${design}_SS.spef
write_spef $handoff_dir/${design}_FF.spef
