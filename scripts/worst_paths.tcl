source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $::env(PATHS_CORNER)

# LAYOUT AND PARASITICS
# The open timer reads the DEF and sign-off's extraction in sign-off's order, and chooses the
# port's reference register by the same rule as sign-off. The router's session chose another
# register among the many within a femtosecond of the mean, which put the ready input's setup
# on the first ready-tree layout 14 ps below sign-off's.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
foreach file [corner_liberty_files [dict get {slow SS fast FF} $corner]] {
  read_liberty $file
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PATH SUMMARY
# Slack, the data time from the start point (from the port for an input), and the count and
# delay of the hold buffers on the path.
proc summary {label side from to} {
  set ends [expr {[llength $to] ? [list -to $to] : {}}]
  set paths [find_timing_paths -path_delay $side -from $from {*}$ends -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $side path for $label"
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set start_arrival ""
  set previous ""
  set hold_count 0
  set hold_delay 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$start_arrival eq ""} {
      set start_arrival $arrival
    }
    set name [get_full_name $pin]
    if {[regexp {^hold\d+/Y$} $name]} {
      incr hold_count
      set hold_delay [expr {$hold_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  set inside [expr {$previous - $start_arrival}]
  puts [format "%-26s %-5s slack %8.1f ps  start %-44s end %-60s inside %6.1f ps  hold buffers %2d (%5.1f ps)" \
    $label $side [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $inside $hold_count $hold_delay]
}

set tags [get_cells -hierarchical *u_tag.u_macro]
set data [get_cells -hierarchical *u_data.u_macro]
if {[llength $tags] != 4 || [llength $data] != 16} {
  error "expected 4 tag and 16 data macros, found [llength $tags] and [llength $data]"
}
set data_inputs {}
foreach cell $data {
  lappend data_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
}
set response_flops [get_cells -hierarchical *u_noc_if.response_data*]
if {[llength $response_flops] != 256} {
  error "expected 256 NoC response registers, found [llength $response_flops]"
}

puts "corner $corner, mode func, parasitics from $::env(PATHS_SPEF)"
summary noc_req_ready max [get_ports noc_req_ready] {}
summary noc_req_ready min [get_ports noc_req_ready] {}
if {$corner eq "slow"} {
  summary tag-to-data max $tags $data_inputs
  summary noc_rsp_data max [get_ports noc_rsp_data*] $response_flops
} else {
  summary tag-to-data min $tags $data_inputs
  summary noc_rsp_data min [get_ports noc_rsp_data*] $response_flops
  summary response-to-data min $response_flops $data_inputs
}
