# Usage: [DB=cts.odb] [SPEF=file] [REPORT_DIR=dir] openroad -exit -no_init scripts/clock_insertion.tcl
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set odb [expr {[info exists ::env(DB)] ? $::env(DB) : "$project_dir/build/fluke_rx/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$project_dir/build/own/clock"}]

# Each mode runs in a session of its own, since constraints cannot be unloaded
if {![info exists ::env(CLOCK_MODE)]} {
  set status 0
  foreach mode {func shift} {
    set ::env(CLOCK_MODE) $mode
    if {[catch {exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr}]} {
      set status 1
    }
  }
  puts [expr {$status ? "FAIL clock insertion and skew in some mode" : "PASS clock insertion and skew in both modes"}]
  exit $status
}
set mode $::env(CLOCK_MODE)

set max_insertion 3.5
set max_skew 0.6
set worst_shown 5

set failures 0
proc result {ok text} {
  global failures
  global mode
  puts "[expr {$ok ? {PASS} : {FAIL}}] $mode $text"
  if {!$ok} { incr failures }
}

foreach file [concat [list $odb] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    result 0 "cannot read $file"
    exit 1
  }
}
file mkdir $report_dir

# Slow corner only, so that generated clocks take no other corner's latency
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $odb
set block [ord::get_db_block]

# A tree must exist: the core clock net alone would mean ideal clocks
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
    set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { incr clock_buffers }
  }
}
result [expr {$clock_buffers > 0}] "clock tree: $clock_buffers buffers and inverters on clock nets"

# Sinks: register clock pins and the SRAM clock pins
set sink_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set pins {A_CLK A_BIST_CLK}
  } elseif {[string match sg13g2_df* $name] || [string match sg13g2_sdf* $name]} {
    set pins {CLK}
  } else {
    continue
  }
  foreach pin $pins {
    lappend sink_names "[$inst getName]/$pin"
  }
}

# Timing with propagated clocks
read_sdc $project_dir/constraints/fluke_rx_$mode.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
sta::find_timing 1

# Masters of the generated clocks, from their -source ports in the SDC
set sdc_text [read [set stream [open $project_dir/constraints/fluke_rx_$mode.sdc]]][close $stream]
set sdc_text [string map {"\\\n" " "} $sdc_text]
foreach {-> generated port} [regexp -all -inline {create_generated_clock\s+-name\s+(\S+)\s+-source\s+\[get_ports\s+(\S+)\]} $sdc_text] {
  foreach clock [all_clocks] {
    if {![$clock is_generated] && [get_full_name [$clock sources]] eq $port} {
      set master_of($generated) [get_full_name $clock]
    }
  }
}

# Latest arrival of the active edge at each sink, less that edge's ideal time.
# A generated clock counts from the pad of its master, and its sinks join the master's.
set unclocked {}
foreach name $sink_names {
  set pin [sta::find_pin $name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {\m(clk_\w+) (\^|v)} [$path tag] -> clock_name edge]} {
    lappend unclocked $name
    continue
  }
  set clock [sta::find_clock $clock_name]
  set edge_time [lindex [$clock waveform] [expr {$edge eq "v"}]]
  set group [expr {[info exists master_of($clock_name)] ? $master_of($clock_name) : $clock_name}]
  lappend arrivals($group) [list [expr {([$path arrival] - $edge_time) * 1e9}] $name $clock_name]
}
result [expr {![llength $unclocked]}] "sinks without a clock: [llength $unclocked] of [llength $sink_names] [lrange $unclocked 0 2]"

# Insertion and skew by clock, with the worst sinks
foreach group [lsort [array names arrivals]] {
  set sorted [lsort -real -index 0 $arrivals($group)]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  result [expr {$insertion <= $max_insertion}] [format "%s insertion %.3f ns (limit %.1f) over %d sinks, latest %s" \
    $group $insertion $max_insertion [llength $sorted] [lindex $latest 1]]
  result [expr {$skew <= $max_skew}] [format "%s skew %.3f ns (limit %.1f), earliest %.3f ns at %s" \
    $group $skew $max_skew [lindex $earliest 0] [lindex $earliest 1]]
  foreach item [lrange [lreverse $sorted] 0 [expr {$worst_shown - 1}]] {
    puts [format "     late  %.3f ns  %s (%s)" {*}$item]
  }
  foreach item [lrange $sorted 0 [expr {$worst_shown - 1}]] {
    puts [format "     early %.3f ns  %s (%s)" {*}$item]
  }
  set report [open $report_dir/${mode}_$group.txt w]
  foreach item [lreverse $sorted] {
    puts $report [format "%.4f %s %s" {*}$item]
  }
  close $report
}
exit [expr {$failures > 0}]
