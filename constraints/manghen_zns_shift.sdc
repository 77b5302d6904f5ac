# Scan shift: the same constraints as mode func, read with the mode set to shift.
set ::SIGNOFF_MODE shift
source [file join [file dirname [info script]] manghen_zns.sdc]
