source [file join [file dirname [info script]] setup.tcl]

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_def $::env(EXTRACT_DEF)

# PARASITICS
# Sign-off extracts the DEF with this engine and the platform's via resistances. The router's
# own extraction gave the release 1.3 layout 111 pF in all against 101 pF here, which put its
# hold readings on noc_req_ready 3 ps above sign-off's, so the timing rounds read this file.
# One Liberty file gives the units in which the platform's resistances are written.
read_liberty [lindex $liberty_files 0]
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
