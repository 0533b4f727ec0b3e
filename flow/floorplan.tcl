# Fluke-RX floorplan: square core from the synthesized area, pad ring around it
source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $build_dir/synth.v
link_design fluke_rx
read_sdc $project_dir/constraints/fluke_rx_func.sdc

# ABC buffers
# Cells instantiated in the RTL keep their names, while ABC's are numbered, so we
# protect the named ones before remove_buffers strips every unprotected buffer.
set rtl_cells [get_cells -quiet -filter "name !~ _*" *]
set_dont_touch $rtl_cells
remove_buffers
unset_dont_touch $rtl_cells

# Area with scan flops
# The floorplan counts each flop at the area of the scan flop that replaces it.
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {![$master isCore]} continue
  set scan_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
  if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
    set area [expr {[$scan_master getWidth] * double([$scan_master getHeight]) / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core and die
set site_width 0.48
set row_height 3.78
set side [expr {sqrt(($cell_area + $sram_area) / $core_utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# Nineteen pads on the longest edges, each with a filler on both sides
set die_for_core [expr {max($core_width, $core_height) + 2 * ($pad_ring_depth + $ring_core_gap)}]
set die_for_pads [expr {2 * $pad_ring_depth + 19 * $pad_pitch + 20 * $pad_gap_min}]
set die [expr {ceil(max($die_for_core, $die_for_pads))}]
if {$die > $die_side_max && $die_for_pads <= $die_side_max} {
  set die $die_side_max
  set core_side [expr {$die - 2 * ($pad_ring_depth + $ring_core_gap)}]
  set core_width [expr {floor($core_side / $site_width) * $site_width}]
  set core_height [expr {floor($core_side / $row_height) * $row_height}]
}

set core_x [expr {floor(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {floor(($die - $core_height) / 2 / 0.42) * 0.42}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks
# Metal1 to Metal5 follow the cells' own grid (0.48 across, 0.42 up), which the
# platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Figures
set report [open $build_dir/floorplan.rpt w]
puts $report [format "cell area with scan flops  %.4f mm2 (%d flops)" [expr {$cell_area / 1e6}] $flops]
puts $report [format "SRAM area                  %.4f mm2" [expr {$sram_area / 1e6}]]
puts $report [format "core                       %.2f x %.2f um" $core_width $core_height]
puts $report [format "die                        %.0f x %.0f um (core at 53%% needs %.1f, pads %.1f, outline limit %.0f)" $die $die $die_for_core $die_for_pads $die_side_max]
puts $report [format "utilization                %.2f %%" [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
close $report
puts [exec cat $build_dir/floorplan.rpt]

write_db $build_dir/floorplan.odb
