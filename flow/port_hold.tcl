# Fluke-RX port hold: delay cells behind the input pads, in one mode at one corner
# Run alone with MODE (func or shift), CORNER (slow or fast), FROM and TO (stage names).
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/scan_chains.tcl

set mode $::env(MODE)
set corner $::env(CORNER)

# One corner per session
# Port budgets count from the clock at its pad, so every input must be held for
# the whole insertion delay of its capture clock. The flow's tree step leaves
# inputs out of hold repair, because with both corners loaded it took a divided
# clock's latency from the wrong corner and overshot the recovery of rst_n.
read_corner_views $corner
read_db $build_dir/$::env(FROM).odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/fluke_rx_$mode.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_margin 0.15
set setup_margin 0.3

proc port_slack {port side} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

# Delay cells at the pad
# Each cell goes on the pad's core-side net, so every register behind one pad
# gets the same delay, and stops once setup or recovery would come within the
# margin.
set report [open $build_dir/port_hold_${mode}_$corner.rpt w]
set inserted 0
foreach port [lsort [lmap input [all_inputs] {get_full_name $input}]] {
  if {$port in {clk_core clk_smp clk_ring test_mode scan_en}} continue
  set net [pad_net $port p2c]
  if {$net eq "NULL"} continue
  set hold [port_slack $port min]
  if {$hold >= $hold_margin} continue
  set before $hold
  lassign [[driver_of $net] getAvgXY] found x y
  set cells 0
  while {$hold < $hold_margin && $cells < 24} {
    if {[port_slack $port max] < $setup_margin} break
    set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_hold -net_name port_hold_net]
    incr cells
    set hold [port_slack $port min]
  }
  incr inserted $cells
  puts [format "%-12s hold %7.3f -> %7.3f ns  %2d cells" $port $before $hold $cells]
  puts $report [format "%-12s hold %7.3f -> %7.3f ns  setup %7.3f ns  %2d cells" \
    $port $before $hold [port_slack $port max] $cells]
}
puts $report "delay cells: $inserted"
close $report
puts [exec cat $build_dir/port_hold_${mode}_$corner.rpt]

detailed_placement
check_placement -verbose
write_db $build_dir/$::env(TO).odb
