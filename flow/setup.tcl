# Views, corners and paths shared by the Fluke-RX stages
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_dir/build/fluke_rx"}]
file mkdir $build_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

source $project_dir/flow/settings.tcl

proc read_lefs {} {
  global platform_dir sram_dir sram_masters

  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

proc read_views {} {
  global platform_dir sram_dir sram_masters

  read_lefs

  # Slow for setup, fast for hold
  define_corners slow fast
  foreach {corner cells pads srams} {
    slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
  } {
    read_liberty -corner $corner $platform_dir/lib/$cells.lib
    read_liberty -corner $corner $platform_dir/lib/$pads.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$srams.lib
    }
  }
}

# One corner per session, for reports and repairs that a divided clock's
# latency would otherwise take from the other corner
proc read_corner_views {corner} {
  global platform_dir sram_dir sram_masters

  read_lefs
  set libraries [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  } $corner]
  lassign $libraries cells pads srams
  read_liberty $platform_dir/lib/$cells.lib
  read_liberty $platform_dir/lib/$pads.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$srams.lib
  }
}

# Wire RC fitted on an extraction of the routed chip
# The fit holds the slow corner as sign-off reads it, with the extracted
# capacitance times 1.12; sign-off's fast corner takes it times 0.88. The
# platform's per-micron values put about five times the extracted resistance
# on a long signal wire.
proc source_wire_rc {{corner slow}} {
  global project_dir
  set scale [expr {$corner eq "fast" ? 0.88 / 1.12 : 1.0}]
  set file [open $project_dir/flow/wire_rc.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head capacitance tail]} {
      set line "$head[expr {$capacitance * $scale}]$tail"
    }
    eval $line
  }
  close $file
}

proc load_stage {odb {mode func}} {
  global project_dir
  read_views
  read_db $odb
  read_sdc $project_dir/constraints/fluke_rx_$mode.sdc
  source_wire_rc
}

proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
      set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  add_global_connection -net VDD -pin_pattern {^vdd$}
  add_global_connection -net VSS -pin_pattern {^vss$}
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}
