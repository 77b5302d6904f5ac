source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_def $::env(PICTURE_DEF)

# Supply wires hide the cells at this scale, so the grid is left out of the picture.
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
