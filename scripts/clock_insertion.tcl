# Usage: [DB=final.odb] [SPEF=final_func_slow.spef] [MODE=func|shift] [REPORT_DIR=dir] openroad -exit -no_init scripts/clock_insertion.tcl
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set odb [expr {[info exists ::env(DB)] ? $::env(DB) : "$project_dir/build/fluke_rx/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$project_dir/build/own/clock"}]

# Each mode runs in a session of its own, since constraints cannot be unloaded.
# A SPEF named for one mode is swapped for the other mode's file of the same
# corner, as the flow writes one for each.
if {![info exists ::env(MODE)]} {
  set status 0
  foreach mode {func shift} {
    set ::env(MODE) $mode
    if {$spef ne ""} {
      set ::env(SPEF) [regsub {_(func|shift)_} $spef "_${mode}_"]
    }
    if {[catch {exec openroad -exit -no_init -threads 2 [info script] >@ stdout 2>@ stderr}]} {
      set status 1
    }
  }
  puts [expr {$status ? "FAIL clock insertion and skew by skew group" : "PASS clock insertion and skew by skew group in both modes"}]
  exit $status
}
set mode $::env(MODE)

# Targets of the specification, at the slow corner
set max_insertion 3.5
set max_skew 0.6

set failures 0
proc result {ok text} {
  global failures mode
  puts "[expr {$ok ? {PASS} : {FAIL}}] $mode $text"
  if {!$ok} { incr failures }
}

if {$mode ni {func shift}} {
  result 0 "unknown mode $mode"
  exit 1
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc pad_output {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return NULL }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm p2c]
    if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} { return [$core_pin getNet] }
  }
  return NULL
}

# A tree must exist: the core clock net alone would mean ideal clocks
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
    incr clock_buffers
  }
}
result [expr {$clock_buffers > 0}] "clock tree: $clock_buffers buffers and inverters on clock nets"

# test_mode is held at 0 in func and at 1 in shift by the mode's SDC
set test_mode_net [pad_output test_mode]
set test_value [expr {$mode eq "shift"}]
if {$test_mode_net eq "NULL"} {
  result 0 "no pad on test_mode"
  exit 1
}

# Value that a select pin takes from test_mode through buffers and inverters,
# or an empty string where it comes from anything else
proc select_value {iterm} {
  global test_mode_net test_value
  set net [$iterm getNet]
  set value $test_value
  while {$net ne "NULL" && $net ne $test_mode_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set value [expr {!$value}]
    } elseif {![regexp {^sg13g2_buf_} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : $value}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Clock muxes fed directly by a net, each with the input it selects in this mode
proc selected_muxes {net} {
  global clock_muxes
  set muxes {}
  if {$net eq "NULL"} { return $muxes }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![info exists clock_muxes([$inst getName])]} continue
    set value [select_value [$inst findITerm S]]
    if {$value ne "" && [[$iterm getMTerm] getName] eq "A$value"} { lappend muxes $inst }
  }
  return $muxes
}

set leaf_pins {SRAM {A_CLK A_BIST_CLK} latch {GATE GATE_N} flop {CLK}}
proc leaf_kind {inst pin} {
  global leaf_pins
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind SRAM
  } elseif {[regexp {^sg13g2_dl(l|h)} [$master getName]]} {
    set kind latch
  } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
    set kind flop
  } else {
    return ""
  }
  return [expr {$pin in [dict get $leaf_pins $kind] ? $kind : ""}]
}

# Clock network of a pad
# Buffers, inverters, clock gates and the selected mux inputs pass the clock
# on. A register whose output feeds a selected input of a clock mux (the port
# divider in func) is a node too, and only the mux is followed from it, since
# its other loads are data. Every other clock pin reached is a leaf. With
# every_input set, both inputs of each mux are followed, which finds the clock
# muxes of the chip in the first pass.
proc walk {root every_input} {
  global clock_muxes
  set leaves {}
  set nodes {}
  set unexpected {}
  set work [list $root]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set kind [leaf_kind $inst $pin]
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master] && $pin eq "A"} {
        lappend work [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
        lappend work [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
        set clock_muxes([$inst getName]) 1
        set value [select_value [$inst findITerm S]]
        if {$value eq ""} {
          lappend unexpected "[$inst getName]/$pin (select not from test_mode)"
        } elseif {$every_input || $pin eq "A$value"} {
          lappend work [[$inst findITerm X] getNet]
        }
      } elseif {[string match sg13g2_IOPad* $master] && $pin eq "c2p"} {
        # Forwarded clock (clk_out) at its output pad
      } elseif {[string match sg13g2_antenna* $master]} {
        # Antenna diode
      } elseif {$kind eq "flop" && [llength [set muxes [selected_muxes [output_net $inst]]]]} {
        lappend nodes "[$inst getName]/$pin"
        foreach mux $muxes {
          lappend work [[$mux findITerm X] getNet]
        }
      } elseif {$kind ne ""} {
        lappend leaves [list "[$inst getName]/$pin" $kind]
      } else {
        lappend unexpected "[$inst getName]/$pin ($master)"
      }
    }
  }
  return [list $leaves $nodes $unexpected]
}

set roots {}
foreach port {clk_core clk_smp clk_ring} {
  set root [pad_output $port]
  if {$root eq "NULL"} {
    result 0 "no pad on $port"
    exit 1
  }
  dict set roots $port $root
  walk $root 1
}

set unexpected {}
set nodes {}
dict for {port root} $roots {
  lassign [walk $root 0] leaves($port) port_nodes port_unexpected
  foreach node $port_nodes {
    dict set nodes $node $port
  }
  lappend unexpected {*}$port_unexpected
}
result [expr {![llength $unexpected]}] "clock network loads that are neither node nor leaf: [llength $unexpected] [lrange $unexpected 0 4]"

# Every clock pin of the chip, connected or not, must be a leaf or a node of
# some pad's network
set reached [dict keys $nodes]
foreach port {clk_core clk_smp clk_ring} {
  lappend reached {*}[lmap leaf $leaves($port) { lindex $leaf 0 }]
}
foreach name $reached {
  set seen($name) 1
}
set stray {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[leaf_kind $inst $pin] eq ""} continue
    if {![info exists seen([$inst getName]/$pin)]} {
      lappend stray "[$inst getName]/$pin"
    }
  }
}
result [expr {![llength $stray]}] "clock pins outside every pad's clock network: [llength $stray] [lrange $stray 0 4]"
dict for {name port} $nodes {
  puts "     node $name on $port"
}

# Timing with propagated clocks
read_sdc $project_dir/constraints/fluke_rx_$mode.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  puts "     parasitics from $spef"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
sta::find_timing 1

# Insertion of a leaf: latest arrival of the rising edge at its pin (the edge
# that it samples on, also behind an inverter), less the ideal time of the
# clock edge that launched it. A clk_port edge is timed from the clk_core pad
# through the divider, as the generated clock's source latency.
proc insertion {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { return {} }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {(?:\^|v)max (\S+) (\^|v) } [$path tag] -> clock_name edge]} { return {} }
  set clock [sta::find_clock $clock_name]
  set edge_time [lindex [$clock waveform] [expr {$edge eq "v"}]]
  return [list [expr {([$path arrival] - $edge_time) * 1e9}] $clock_name [expr {$edge eq "v" ? "fall" : "rise"}]]
}

# Skew groups: leaves that exchange data in this mode
if {$mode eq "func"} {
  set groups {clk_core {clk_core clk_port} clk_smp clk_smp clk_ring clk_ring}
} else {
  set groups {clk_core clk_core}
}
foreach port {clk_smp clk_ring} {
  if {![dict exists $groups $port] && [llength $leaves($port)]} {
    result 0 "$port reaches [llength $leaves($port)] leaves, where test_mode should deselect it"
  }
}

set table [open $report_dir/${mode}_leaves.tsv w]
puts $table "# Clock leaves of Fluke-RX in $mode at the slow corner, written by scripts/clock_insertion.tcl from $odb"
puts $table "mode\tgroup\tleaf\tkind\tclock\tedge\tinsertion_ns"
set arrivals {}
set latest {}
dict for {group clocks} $groups {
  set figures {}
  set unread {}
  foreach leaf $leaves($group) {
    lassign $leaf name kind
    set figure [insertion $name]
    if {![llength $figure] || [lindex $figure 1] ni $clocks} {
      lappend unread "$name ([lindex $figure 1])"
      continue
    }
    lassign $figure value clock edge
    lappend figures [list $value $name $clock $edge $kind]
    dict set arrivals $group $name $value
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%s\t%.4f" $mode $group [string map {\\ {}} $name] $kind $clock $edge $value]
  }
  result [expr {![llength $unread]}] "$group leaves without an arrival of [join $clocks { or }]: [llength $unread] [lrange $unread 0 2]"
  if {![llength $figures]} {
    result 0 "$group has no leaf"
    continue
  }
  set sorted [lsort -real -index 0 $figures]
  lassign [lindex $sorted 0] early early_leaf early_clock early_edge
  lassign [lindex $sorted end] late late_leaf late_clock late_edge
  set counts {}
  foreach item $figures {
    dict incr counts [lindex $item 4]
  }
  puts [format "     %s: %d leaves (%s)" $group [llength $figures] [join [lmap {kind count} $counts { list $count $kind }] ", "]]
  puts [format "     early %.3f ns %s (%s %s)" $early [string map {\\ {}} $early_leaf] $early_clock $early_edge]
  puts [format "     late  %.3f ns %s (%s %s)" $late [string map {\\ {}} $late_leaf] $late_clock $late_edge]
  set over [expr {[llength $sorted] - [lsearch -real -index 0 -sorted -bisect $sorted $max_insertion] - 1}]
  result [expr {$late <= $max_insertion}] [format "%s insertion %.3f ns (limit %.1f), %d leaves over" $group $late $max_insertion $over]
  result [expr {$late - $early <= $max_skew}] [format "%s skew %.3f ns (limit %.1f)" $group [expr {$late - $early}] $max_skew]
  dict set latest $group $late
}
close $table
puts "     leaves in $report_dir/${mode}_leaves.tsv"

# SRAM clock lead
# Each SRAM clock pin is compared with the mean insertion of the registers at
# its macro's pins: those that drive its inputs through buffers and delay cells
# only, and those that its outputs feed through buffers. Skew trimming aims at
# 0.57 ns, so the lead may be at most that less the distance from the group's
# latest leaf to the mean. The skew check above already judges the group, so a
# lead over its bound is listed for information and fails nothing.
set trim_target 0.57
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
proc buffered_driver {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} { return NULL }
    set driver [driver_of [$input getNet]]
  }
  return $driver
}
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_buffer [$iterm getInst]]} {
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL"} { lappend loads {*}[buffered_loads [$output getNet]] }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set sram_group clk_core
set group_arrivals [expr {[dict exists $arrivals $sram_group] ? [dict get $arrivals $sram_group] : {}}]
set missing {}
set listed 0
set macros 0
if {[dict exists $latest $sram_group]} {
  set group_latest [dict get $latest $sram_group]
  puts [format "     SRAM clock lead in %s, information only: bound = %.2f ns - (latest leaf %.3f ns - register mean)" \
    $sram_group $trim_target $group_latest]
  puts [format "     %-5s %-55s %9s %9s %9s %9s %9s" mode "SRAM clock pin" insertion registers "mean" lead bound]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} continue
    if {[$iterm isOutputSignal]} {
      set neighbours [buffered_loads $net]
    } elseif {[$iterm isInputSignal]} {
      set neighbours [list [buffered_driver $net]]
    } else {
      continue
    }
    foreach neighbour $neighbours {
      if {$neighbour eq "NULL"} continue
      set register [$neighbour getInst]
      if {[leaf_kind $register CLK] eq "flop"} {
        dict set registers "[$register getName]/CLK" 1
      }
    }
  }
  set sum 0.0
  set timed 0
  foreach register [dict keys $registers] {
    if {[dict exists $group_arrivals $register]} {
      set sum [expr {$sum + [dict get $group_arrivals $register]}]
      incr timed
    } else {
      lappend missing "$register (register, no $sram_group leaf)"
    }
  }
  if {!$timed} {
    lappend missing "[$inst getName] (no register at its pins)"
    continue
  }
  set mean [expr {$sum / $timed}]
  foreach pin {A_CLK A_BIST_CLK} {
    set name "[$inst getName]/$pin"
    if {![dict exists $group_arrivals $name] || ![info exists group_latest]} {
      lappend missing "$name (no $sram_group leaf)"
      continue
    }
    set arrival [dict get $group_arrivals $name]
    set lead [expr {$mean - $arrival}]
    set bound [expr {$trim_target - ($group_latest - $mean)}]
    puts [format "INFO %-5s %-55s %9.3f %9d %9.3f %9.3f %9.3f  %s" $mode [string map {\\ {}} $name] \
      $arrival $timed $mean $lead $bound [expr {$lead <= $bound ? "within the bound" : "over the bound"}]]
    incr listed
  }
}
result [expr {$macros && ![llength $missing]}] \
  "SRAM clock pins with their registers: $listed pins of $macros macros listed, [llength $missing] unread [lrange $missing 0 2]"
exit [expr {$failures > 0}]
