# Fluke-RX routing: global route, antenna repair, fill cells, detailed route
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
