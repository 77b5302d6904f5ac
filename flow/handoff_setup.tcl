source [file join [file dirname [info script]] setup.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner_roles {SS slow FF fast}

# The clock gates' CLK to GCLK arcs come from run-time copies of the SEQ libraries without
# their when condition, as sign-off reads them. With it, the timer passes no clock edge
# through a gate whose enable or test enable is held at 1, and mode shift loses every gated
# register.
proc handoff_liberty_files {corner} {
  set files {}
  foreach file [corner_liberty_files $corner] {
    if {[string match *_SEQ_* $file]} {
      set file $::env(HANDOFF_LIB_DIR)/[file tail $file]
    }
    lappend files $file
  }
  return $files
}

proc read_handoff_libraries {corner} {
  foreach file [handoff_liberty_files $corner] {
    read_liberty $file
  }
}
