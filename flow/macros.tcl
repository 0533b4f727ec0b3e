# Fluke-RX SRAM placement: two rows in the north half, frame FIFO at the east edge
source [file join [file dirname [info script]] setup.tcl]

read_views
read_db $build_dir/pads.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Memories by master and owner
set burst_buffers {}
set fft_memories {}
set frame_fifo {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend frame_fifo $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    if {[regexp {g_ch\\?\[(\d+)\\?\]\.u_bb} $name -> channel]} {
      lappend burst_buffers [list $channel $inst]
    } elseif {[string match *u_fft* $name]} {
      lappend fft_memories [list $name $inst]
    }
  }
}
set burst_buffers [lmap item [lsort -integer -index 0 $burst_buffers] {lindex $item 1}]
set fft_memories [lmap item [lsort -index 0 $fft_memories] {lindex $item 1}]
if {[llength $burst_buffers] < 3 || [llength $fft_memories] != 2 || [llength $frame_fifo] != 1} {
  error "expected 3 or 4 burst buffers, 2 FFT memories and 1 frame FIFO, found\
    [llength $burst_buffers], [llength $fft_memories] and [llength $frame_fifo]"
}

# Grid
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]

proc snap {value origin pitch} {
  return [expr {$origin + int(floor(double($value - $origin) / $pitch)) * $pitch}]
}

proc put {inst x y orient} {
  upvar #0 core_x0 core_x0 core_y0 core_y0 site site row row
  $inst setOrient $orient
  $inst setLocation [snap $x $core_x0 $site] [snap $y $core_y0 $row]
  $inst setPlacementStatus FIRM
}

# Three columns
# The outer columns stand flush with the core's west and east edges, so that the
# two channels between the columns are as wide as the core allows.
set width [[[lindex $burst_buffers 0] getMaster] getWidth]
set height [[[lindex $burst_buffers 0] getMaster] getHeight]
set columns [list $core_x0 [expr {($core_x0 + $core_x1 - $width) / 2}] [expr {$core_x1 - $width}]]

# North row: three burst buffers at the north edge, pins facing south
set north_y [expr {$core_y1 - $height}]
foreach inst [lrange $burst_buffers 0 2] x $columns {
  put $inst $x $north_y R0
}

# Middle row: the fourth burst buffer and the FFT memories, mirrored so that
# their pins face north across the channel
set channel [expr {round($macro_row_channel * $dbu)}]
set middle_y [expr {[snap $north_y $core_y0 $row] - $channel - $height}]
set middle [concat [lrange $burst_buffers 3 end] $fft_memories]
foreach inst $middle x [lrange $columns end-[expr {[llength $middle] - 1}] end] {
  put $inst $x $middle_y MX
}

# Frame FIFO at the east edge beside the output pads, turned so that its pins
# face west, centred in the height left below the middle row
set fifo [lindex $frame_fifo 0]
set fifo_width [[$fifo getMaster] getHeight]
set fifo_height [[$fifo getMaster] getWidth]
set halo [expr {round($macro_halo * $dbu)}]
set free_top [expr {$middle_y - 2 * $halo}]
put $fifo [expr {$core_x1 - $fifo_width}] [expr {($core_y0 + $free_top - $fifo_height) / 2}] R270

# Keep-outs
# Rows under every memory and its halo are removed, so no cell lands in a halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach inst [concat $burst_buffers $fft_memories $frame_fifo] {
  set box [$inst getBBox]
  puts [format "%-50s %-4s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $build_dir/macros.odb
