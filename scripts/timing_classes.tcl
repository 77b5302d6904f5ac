read_db $::env(CLASSES_DB)
source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $::env(CLASSES_CORNER)
set mode $::env(CLASSES_MODE)
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
foreach file [corner_liberty_files [dict get {slow SS fast FF} $corner]] {
  read_liberty $file
}
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
  read_spef $::env(CLASSES_SPEF)
  set parasitics "read from $::env(CLASSES_SPEF)"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set parasitics "extracted by the flow"
}
# The constraints pick the port reference register on the parasitics read above.
read_sdc [file join [file dirname [info script]] .. constraints manghen_zns.sdc]
set grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 900}]

# CLASSES
# Each failing end point is put in the first class whose start and end patterns match. Ends
# that match none are grouped by the unit of the end point.
set classes {
  "noc_req_ready"              {^noc_req_ready$}                 {}
  "NoC response inputs"        {^noc_rsp_}                       {}
  "other inputs"               {^[a-z_]+(\[\d+\])?$}             {}
  "tag to data macro"          {u_tag[./]u_macro}                {u_data[./]u_macro}
  "tag macro to registers"     {u_tag[./]u_macro}                {}
  "data macro to registers"    {u_data[./]u_macro}               {}
  "register file to registers" {u_(issue_record|completion)[./]} {}
  "registers to macros"        {}                                {u_macro/}
  "outputs"                    {}                                {^[a-z_]+(\[\d+\])?$}
}

proc class_of {start end} {
  foreach {label from to} $::classes {
    if {($from eq "" || [regexp $from $start]) && ($to eq "" || [regexp $to $end])} {
      return $label
    }
  }
  set unit [lindex [split $end ./] 0]
  return "registers in $unit"
}

# FAILING END POINTS
# Setup and hold at the corner, as sign-off checks both at each.
foreach side {max min} {
  array unset count
  array unset worst
  array unset total
  array unset example
  array unset ends
  array set count {}
  set paths [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set label [class_of $start $end]
    if {![info exists count($label)]} {
      set count($label) 0
      set worst($label) $slack
      set total($label) 0.0
      set example($label) "$start to $end"
    }
    incr count($label)
    set total($label) [expr {$total($label) + $slack}]
    lappend ends($label) [format "%8.1f  %s to %s" $slack $start $end]
  }

  puts "grade $grade MHz, mode $mode, corner $corner, [dict get {max setup min hold} $side], parasitics $parasitics"
  puts [format "%-34s %6s %10s %10s  %s" class ends worst_ps total_ps "worst path"]
  set all 0
  set all_total 0.0
  foreach label [lsort [array names count]] {
    puts [format "%-34s %6d %10.1f %10.1f  %s" $label $count($label) $worst($label) $total($label) $example($label)]
    incr all $count($label)
    set all_total [expr {$all_total + $total($label)}]
  }
  puts [format "%-34s %6d %10s %10.1f" "all failing end points" $all "" $all_total]

  # The failing end points of each class, worst first, with CLASSES_LIST set.
  if {[info exists ::env(CLASSES_LIST)] && $::env(CLASSES_LIST)} {
    foreach label [lsort [array names count]] {
      puts "\n$label"
      foreach line $ends($label) {
        puts "  $line"
      }
    }
    puts ""
  }
}
