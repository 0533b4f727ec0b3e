# Placement regions by data flow
# The netlist is flat, so a unit's cells are found from its named registers and
# SRAM wrapper: every combinational cell takes the unit of the first register
# or macro that it feeds, searched backwards level by level.

proc unit_cells {patterns} {
  set block [ord::get_db_block]
  set label {}
  set front {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_scan_flop $inst] && ![string match sg13g2_slgcp* [$master getName]]} continue
    set unit ""
    foreach {name pattern} $patterns {
      if {[regexp $pattern [$inst getName]]} {
        set unit $name
        break
      }
    }
    dict set label [$inst getName] $unit
    lappend front $inst
  }
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      set unit [dict get $label [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[dict exists $label [$cell getName]] || ![[$cell getMaster] isCore]} continue
        dict set label [$cell getName] $unit
        lappend next $cell
      }
    }
    set front $next
  }
  set members {}
  dict for {name unit} $label {
    if {$unit ne "" && ![[[$block findInst $name] getMaster] isBlock]} { dict lappend members $unit $name }
  }
  return $members
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { return [$inst getBBox] }
  }
  error "no macro matches $pattern"
}

proc add_region {name type boxes members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {$area + ($x1 - $x0) * double($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  set cell_area 0.0
  foreach inst_name $members {
    set inst [$block findInst $inst_name]
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  puts [format "region %-10s %5d cells, %.0f um2 of cells in %.0f um2 (%.0f%%)" $name [llength $members] \
    [expr {$cell_area / 1e6}] [expr {$area / 1e6}] [expr {100.0 * $cell_area / $area}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set strip [expr {round($buffer_strip * $dbu)}]
set members [unit_cells {
  fft {^u_core\.u_fft\.}
  bb0 {^u_core\.g_ch\\?\[0\\?\]\.u_bb\.}
  bb1 {^u_core\.g_ch\\?\[1\\?\]\.u_bb\.}
  bb2 {^u_core\.g_ch\\?\[2\\?\]\.u_bb\.}
  bb3 {^u_core\.g_ch\\?\[3\\?\]\.u_bb\.}
}]

# Burst buffers in the channel beside their macros' pin edges
foreach channel [expr {"bb" in $place_regions ? {0 1 2 3} : {}}] {
  set box [macro_box [format {^u_core\.g_ch\\?\[%d\\?\]\.u_bb\.} $channel]]
  if {$channel < 3} {
    set boxes [list [list [$box xMin] [expr {[$box yMin] - $halo - $strip}] [$box xMax] [expr {[$box yMin] - $halo}]]]
  } else {
    set boxes [list [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $strip}]]]
  }
  add_region bb$channel INCLUSIVE $boxes [dict get $members bb$channel]
}

# FFT north of its memories and in the gaps beside them
if {"fft" in $place_regions} {
  set west [macro_box {^u_core\.g_ch\\?\[3\\?\]\.u_bb\.}]
  set memory_a [macro_box {^u_core\.u_fft\.u_mem_a\.}]
  set memory_b [macro_box {^u_core\.u_fft\.u_mem_b\.}]
  set north [macro_box {^u_core\.g_ch\\?\[1\\?\]\.u_bb\.}]
  set channel_bottom [expr {[$memory_a yMax] + $halo}]
  set channel_top [expr {[$north yMin] - $halo - $strip}]
  add_region fft INCLUSIVE [list \
    [list [expr {[$west xMax] + $halo}] $channel_bottom [$memory_b xMax] $channel_top] \
    [list [expr {[$west xMax] + $halo}] [$memory_a yMin] [expr {[$memory_a xMin] - $halo}] $channel_bottom] \
    [list [expr {[$memory_a xMax] + $halo}] [$memory_a yMin] [expr {[$memory_b xMin] - $halo}] $channel_bottom]] \
    [dict get $members fft]
}
