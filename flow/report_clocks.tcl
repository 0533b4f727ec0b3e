# Clock insertion, skew, slack and hold cells of one stage, in one mode at one corner
# Run alone with STAGE (cts or final), MODE (func or shift) and CORNER (slow or fast) set.
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/scan_chains.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

# One corner per session
# With both corners loaded the timer takes a divided clock's latency from the
# other corner, which puts paths into clk_port off by 2.6 ns.
read_corner_views $corner
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/fluke_rx_$mode.sdc
source_wire_rc $corner
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${stage}_${mode}_$corner.spef
  source $project_dir/flow/signoff_timing.tcl
  read_signoff_spef $build_dir/${stage}_${mode}_$corner.spef $corner
} else {
  estimate_parasitics -placement
}
sta::worst_slack -max

# Latency of a clock pin from the clk_core pad, counted from the edge of its
# clock that it samples on: the falling one where an inverter drives the pin
# through buffers (the out_ready register), so divided clocks compare directly
proc pin_latency {pin side} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  set inverted [expr {$driver ne "NULL" && [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]}]
  set clock [lindex [get_property $pin clocks] 0]
  set edge [sta::time_sta_ui [lindex [$clock waveform] $inverted]]
  return [expr {[get_property $pin arrival_${side}_rise] - $edge}]
}

# Every edge-triggered sink, SRAM clock pins included; the divider registers
# are part of the tree and are left out
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {u_clk_rst\.divider_} $name]} continue
  if {![llength [get_property $pin clocks]]} continue
  lappend sinks $pin
}

# Sinks by clock, clk_port with its master clk_core
set groups {}
foreach pin $sinks {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {$clock eq "clk_port"} { set clock clk_core }
  dict lappend groups $clock $pin
}

set report [open $build_dir/${stage}_clocks_${mode}_$corner.rpt w]
set side [expr {$corner eq "slow" ? "max" : "min"}]
puts $report "$stage, mode $mode, $corner corner, [llength $sinks] clock sinks, latency ($side) from the clock's pad"
puts $report [format "%-9s %6s %9s %9s %9s  %s" clock sinks "min ns" "max ns" "skew ns" "earliest / latest"]
dict for {clock pins} $groups {
  set lowest 1e9
  set highest -1e9
  foreach pin $pins {
    set latency [pin_latency $pin $side]
    if {$latency < $lowest} { set lowest $latency; set first $pin }
    if {$latency > $highest} { set highest $latency; set last $pin }
  }
  puts $report [format "%-9s %6d %9.3f %9.3f %9.3f  %s / %s" $clock [llength $pins] \
    $lowest $highest [expr {$highest - $lowest}] [get_full_name $first] [get_full_name $last]]
}

# Sinks by test-mode tree, to find unbalanced branches
set branches {}
foreach pin $sinks {
  dict lappend branches [tree_of [[sta::sta_to_db_pin $pin] getNet]] [pin_latency $pin $side]
}
puts $report "\nlatency by test-mode tree"
dict for {tree values} $branches {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "  %-6s %6d sinks  min %.3f  mean %.3f  max %.3f" $tree [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Slack
puts $report ""
puts $report [format "setup WNS  %9.3f ns" [sta::worst_slack -max]]
puts $report [format "setup TNS  %9.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold WNS   %9.3f ns" [sta::worst_slack -min]]
puts $report [format "hold TNS   %9.3f ns" [sta::total_negative_slack -min]]

# The SDC times port inputs from the pad edge of their clock, which after the
# tree asks for the whole insertion delay as hold; hold inside the chip alone
set_false_path -hold -from [all_inputs]
puts $report [format "hold WNS, port inputs aside  %9.3f ns" [sta::worst_slack -min]]
puts $report [format "hold TNS, port inputs aside  %9.3f ns" [sta::total_negative_slack -min]]

# Hold cells in front of SRAM inputs
set block [ord::get_db_block]
set hold_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]] && [string match hold* [[$driver getInst] getName]]} {
      incr hold_cells
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
  }
}
puts $report "hold cells on SRAM inputs: $hold_cells"
close $report
puts [exec cat $build_dir/${stage}_clocks_${mode}_$corner.rpt]
