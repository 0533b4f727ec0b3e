# Fluke-RX hold: delay cells behind the input pads and hold repair, in one mode at one corner
# Run alone with MODE (func or shift), CORNER (slow or fast), FROM and TO (stage names).
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/scan_chains.tcl
source $project_dir/flow/macro_pins.tcl

set mode $::env(MODE)
set corner $::env(CORNER)

# One corner per session
# Port budgets count from the clock at its pad, so every input must be held for
# the whole insertion delay of its capture clock. The tree step leaves inputs
# out of hold repair, because with both corners loaded it took a divided
# clock's latency from the wrong corner and overshot the recovery of rst_n.
# The tree step sees only the functional mode, so the shift mode's hold inside
# the core is repaired here too.
read_corner_views $corner
read_db $build_dir/$::env(FROM).odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/fluke_rx_$mode.sdc
source_wire_rc $corner
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_margin 0.15
set setup_margin 0.3

# Worst slack over every path group, from a port and optionally to one pin
proc worst_slack_from {port side {to ""}} {
  set options [list -from [get_ports $port] -path_delay $side -group_path_count 1]
  if {$to ne ""} { lappend options -to $to }
  set worst 1e9
  foreach path [find_timing_paths {*}$options] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Delay cells at the endpoints of the input ports
# Each cell goes right in front of the endpoint pin that misses hold, so that
# one pad's endpoints get only the delay that each needs: rst_n reaches reset
# synchronizers that need the core tree's insertion as removal, and one in the
# ring domain whose recovery is bounded to a core period. An endpoint is left
# alone once its setup or recovery slack from the port is within a cell's
# delay of the margin.
set cell_delay [expr {$corner eq "slow" ? 0.8 : 0.4}]
set report [open $build_dir/hold_${mode}_$corner.rpt w]
set inserted 0
foreach port [lsort [lmap input [all_inputs] {get_full_name $input}]] {
  if {$port in {clk_core clk_smp clk_ring test_mode scan_en}} continue
  set before [worst_slack_from $port min]
  if {$before >= $hold_margin} continue
  set cells 0
  set skipped {}
  while {$cells < 60} {
    set target ""
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
      set pin [get_property $path endpoint]
      if {[get_full_name $pin] ni $skipped} {
        set target $pin
        break
      }
    }
    if {$target eq ""} break
    if {[worst_slack_from $port max $target] < $setup_margin + $cell_delay} {
      lappend skipped [get_full_name $target]
      continue
    }
    lassign [[sta::sta_to_db_pin $target] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $target \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_hold -net_name port_hold_net
    incr cells
  }
  incr inserted $cells
  set line [format "%-12s hold %7.3f -> %7.3f ns  setup %7.3f ns  %2d cells" \
    $port $before [worst_slack_from $port min] [worst_slack_from $port max] $cells]
  if {[llength $skipped]} { append line "  left at the setup margin: [join $skipped { }]" }
  puts $line
  puts $report $line
}
puts $report "delay cells at port endpoints: $inserted"

# Hold inside the core
# Port paths that were left at their setup margin stay out of this repair.
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2
pull_delay_to_sram_pins
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
puts $report [format "hold WNS inside the core after repair: %.3f ns" [sta::worst_slack -min]]
close $report
puts [exec cat $build_dir/hold_${mode}_$corner.rpt]

detailed_placement
check_placement -verbose
write_db $build_dir/$::env(TO).odb
