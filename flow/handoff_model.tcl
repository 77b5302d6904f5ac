source [file join [file dirname [info script]] handoff_setup.tcl]
set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)
read_handoff_libraries $corner
read_spef $handoff_dir/${design}_$corner.spef

# CONSTRAINTS
# The hand-off constraints of mode func at this corner, without the driving cells of the
# inputs: a driving cell on the clock port would be counted into every arc of the model,
# and the top has drivers of its own.
set source [open $handoff_dir/${design}_func_$corner.sdc]
set copy [open $::env(HANDOFF_WORK)/${design}_func_${corner}_undriven.sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped != 1} {
  error "expected one set_driving_cell line in the hand-off constraints, found $dropped"
}
read_sdc $::env(HANDOFF_WORK)/${design}_func_${corner}_undriven.sdc

# MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
