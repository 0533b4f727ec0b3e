# Fluke-RX routing: global route, setup repair, antenna repair, fill cells, detailed route
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/macro_pins.tcl

set ::clock_tree_built 1
load_stage $build_dir/hold.odb
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Diodes at the SRAM inputs
place_sram_diodes
detailed_placement
global_connect

# Global route
# Metal2 carries most of the pin access, so it is derated hardest, which keeps
# the detailed router out of crowded Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/route_congestion.rpt -verbose

# Setup repair on the global routes
# Release 1.2 read -0.736 ns on its routed layout, and its first ECO round
# gained 0.61 ns by buffering long wires on weak drivers. That work is done
# here on the global routes with the fitted layer RC, so that the detailed
# router wires the new cells once. Paths between clk_core and its divided
# clocks are left out, because with both corners loaded their latency comes
# from the wrong corner.
source $project_dir/flow/long_nets.tcl
foreach divided {clk_port clk_out} {
  set_false_path -from [get_clocks clk_core] -to [get_clocks $divided]
  set_false_path -from [get_clocks $divided] -to [get_clocks clk_core]
}
estimate_parasitics -global_routing
set report [open $build_dir/route_repair.rpt w]
puts $report [format "global route:  setup WNS %.3f ns  TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
drive_long_nets [dict merge [electrical_drivers] [slow_stage_drivers 0.25 0.45]] $report
repair_timing -setup -setup_margin 0.25 -max_passes 50
legalize_new_cells $masters
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
puts $report [format "after repair: setup WNS %.3f ns  TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report
puts [exec cat $build_dir/route_repair.rpt]

# Antennas after global route
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect

# Fill cells before detailed routing
# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route, signals up to Metal5 and pin access on Metal1
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Antennas left after detailed routing get up to three more repairs and routes
# One round left two nets on the run of 455b496, among them the test-mode net
# to every clock gate's SCE pin.
set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1
  set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
  puts "antenna round $round: $antennas nets"
}

write_db $build_dir/route.odb

# Figures
set report [open $build_dir/route.rpt w]
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $build_dir/route_drc.rpt]]]
}
puts $report "router DRC violations: $violations"
puts $report "antenna violations: $antennas"
close $report
puts [exec cat $build_dir/route.rpt]
