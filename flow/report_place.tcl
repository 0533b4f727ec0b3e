# Placed timing by corner and unit
set report [open $build_dir/place.rpt w]
puts $report [format "utilization        %.2f %%" [utilization]]
puts $report [format "setup WNS (slow)   %.3f ns" [sta::worst_slack -max -corner slow]]
puts $report [format "setup TNS (slow)   %.3f ns" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold WNS (fast)    %.3f ns" [sta::worst_slack -min -corner fast]]
puts $report [format "hold TNS (fast)    %.3f ns" [sta::total_negative_slack -min -corner fast]]

# Failing setup endpoints by the units at both ends
# Flops that synthesis numbered are named by the net on their Q pin.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string match _* $name]} {
    set q [get_pins -quiet [lindex [split $name /] 0]/Q]
    if {[llength $q]} { set name [get_full_name [get_nets -of_objects $q]] }
  }
  if {[regexp {^u_core\.((?:g_ch\\?\[\d+\\?\]\.)?[^./]+)} $name -> unit]} { return $unit }
  return [lindex [split $name /] 0]
}
set units {}
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict incr units $key
}
puts $report "\nfailing setup endpoints by start and end unit (slow corner)"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $report [format "  %6d  %s" $count $key]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $build_dir/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $build_dir/place_hold.rpt
puts [exec cat $build_dir/place.rpt]
