# Fluke-RX clock tree: a trunk from the clock pad, the tree below it, repair after it
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/scan_chains.tcl
source $project_dir/flow/macro_pins.tcl

load_stage $build_dir/scan_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Sinks of clk_core, through the clock gates
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm GCLK] getNet]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

set clock_root [pad_net clk_core p2c]
set sum_x 0.0
set sum_y 0.0
set leaves [clock_leaves $clock_root]
foreach iterm $leaves {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centroid_x [expr {$sum_x / [llength $leaves] / $dbu}]
set centroid_y [expr {$sum_y / [llength $leaves] / $dbu}]
puts [format "clk_core: %d sinks, centroid at %.1f %.1f um" [llength $leaves] $centroid_x $centroid_y]

# Trunk from the pad to the centroid
# One strong buffer right at the pad, then one every 450 um of Manhattan
# distance, the last one at the centroid. insert_buffer keeps the net's name on
# the load side, so the pad net becomes the tap net below the trunk. New nets
# take names apart from the buffers', because a SPEF reader takes a node of a
# net that shares an instance's name for a pin of that instance.
lassign [[driver_of $clock_root] getAvgXY] found pad_x pad_y
set pad_x [expr {$pad_x / double($dbu)}]
set pad_y [expr {$pad_y / double($dbu)}]
set trunk_length [expr {abs($centroid_x - $pad_x) + abs($centroid_y - $pad_y)}]
set trunk_stages [expr {max(1, int(ceil($trunk_length / 450.0)))}]
set tap_net [$clock_root getName]
set trunk_nets {}
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  set fraction [expr {double($stage) / $trunk_stages}]
  set x [expr {$pad_x + 20.0 + ($centroid_x - $pad_x - 20.0) * $fraction}]
  set y [expr {$pad_y + 20.0 + ($centroid_y - $pad_y - 20.0) * $fraction}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $tap_net -location [list $x $y] \
    -buffer_name clk_core_trunk -net_name clk_core_trunk_net]
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
}
puts [format "clk_core trunk: %.0f um in %d stages to net %s" $trunk_length [expr {$trunk_stages + 1}] $tap_net]

# Double width and spacing on the trunk
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# Clock gates cloned down to the leaves
# Each gate is replaced by clones that drive at most 4 sinks within 40 um,
# grouped by recursive bisection of their locations, so that the one tree of
# the tap net reaches every gated register and no gated net needs a tree. The
# original gate keeps its first group, and with it its name and output net.
# Each SRAM gets a clone of its own. With eight sinks a clone's output slew
# reached 208 ps at the typical corner against 150 ps.
proc bisect {items size span} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && max($width, $height) <= $span} { return [list $items] }
  set items [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {max(1, int(ceil([llength $items] / double($size) / 2.0)) * $size)}]
  if {$half >= [llength $items]} { set half [expr {[llength $items] / 2}] }
  return [concat [bisect [lrange $items 0 $half-1] $size $span] [bisect [lrange $items $half end] $size $span]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set clones 0
set clone_start [clock milliseconds]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set items {}
  set groups {}
  set macro_pins {}
  foreach iterm [clock_leaves $gated_net] {
    if {[[$iterm getInst] isBlock]} {
      dict lappend macro_pins [$iterm getInst] $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend items [list $x $y $iterm]
  }
  dict for {macro pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    lappend groups [lmap pin $pins { list $x $y $pin }]
  }
  lappend groups {*}[bisect $items 4 [expr {40 * $dbu}]]

  set first 1
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    if {$first} {
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      set first 0
      continue
    }
    incr clones
    set clone [odb::dbInst_create $block $gate_master clock_gate_clone_$clones]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block gated_clock_$clones]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
  }
}
puts [format "clock gates: %d clones in %.1f s" $clones [expr {([clock milliseconds] - $clone_start) / 1000.0}]]

# Enable and test-enable nets of the clones
# Each enable now reaches hundreds of clones across the core, so these nets are
# buffered here, while the clock is still ideal, and timed after the tree.
# repair_design leaves a net under case analysis alone, and sign-off read 29 ns
# of slew on the test-mode net to every SCE pin of 4330239, so test_mode is
# released for this step.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Early tap for the divider and the test clock muxes
# These sinks feed further trees, so they leave the trunk two stages before its
# end, and their own sinks land in the window of the clk_core registers. With
# one stage the divider and the sample mux were the latest branches, and every
# other branch was padded up to them.
set early_pins {}
foreach iterm [[$block findNet $tap_net] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {u_clk_rst\.(divider_|u_(out|port|smp|ring)_mux)} [$inst getName]]} {
    lappend early_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $tap_net -load_pins $early_pins \
  -location [list $centroid_x $centroid_y] -buffer_name clk_core_early -net_name clk_core_early_net]
set early_buffer [$block findInst [get_full_name $buffer]]
$early_buffer setLocation [expr {int($centroid_x * $dbu)}] [expr {int($centroid_y * $dbu)}]
[$early_buffer findITerm A] disconnect
[$early_buffer findITerm A] connect [$block findNet [lindex $trunk_nets [expr {max(0, [llength $trunk_nets] - 2)}]]]
set early_net [[[$early_buffer findITerm X] getNet] getName]
puts "early tap: [llength $early_pins] pins on $early_net"

# Nets that get a tree: the tap and the muxed trees. The early tap's buf_16
# drives its six pins itself (0.15 ns of slew at most at the slow corner).
# Given to the tree builder, it got a third level on the repaired RTL's
# placement, with the muxes within 100 um of where they were before, and the
# balancing below then put every branch 0.2 ns later (latest leaf 3.466 ns
# against 3.252 ns without that tree, runs/rtl-repairs.rst).
set tree_nets [list $tap_net]
foreach inst [$block getInsts] {
  if {[regexp {u_clk_rst\.u_(port|smp|ring)_mux} [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  }
}

# Tree
# Sink clusters of 8 and a buffer every 200 um hold the Liberty fanout limit of 8,
# which applies to clock nets too. The tree builder files clock gates with the
# macros, so the clones get the register clustering too. With a diameter of
# 60 um the 2,208 clones filled 787 clusters, under three a leaf buffer; at
# 100 um they fill 430, and a buf_4 drives each cluster.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 200 -apply_ndr none -repair_clock_nets

detailed_placement

# Timing with the built tree, both corners
set ::clock_tree_built 1
read_sdc $project_dir/constraints/fluke_rx_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register clock pins below a clock net, through buffers and clock gates
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend pins {*}[register_pins $output] }
    } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
        lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      continue
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Mean slow latency of clock pins, counted from the rising edge of their clock
proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set clock [lindex [get_property $pin clocks] 0]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] - $edge}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Branch balancing
# The tree builder puts the clones and the registers of the tap net on two
# trees of their own, and the clones add their delay to the first. Buffers go
# in at the root of every early branch until its mean is within 0.05 ns of the
# latest one at the slow corner.
set branch_roots {}
foreach iterm [[$block findNet $tap_net] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {![is_buffer $inst]} continue
  set pins [register_pins [[$inst findITerm X] getNet]]
  if {[llength $pins]} {
    dict set branch_roots [$inst getName]/A $pins
  }
}
set means {}
dict for {root pins} $branch_roots {
  dict set means $root [mean_latency $pins]
}

# The early tap's sinks are balanced one by one, each on the registers that it
# clocks: the divider on the clk_port registers, and each test clock mux on its
# tree as the shift mode runs it. Neither can be timed directly here (a
# generated clock's source latency is not updated after an edit, and the muxes
# pass clk_core only in the shift mode), so each is taken as the arrival at its
# pin plus the offset to its registers, measured once.
set offsets {}
set divider_clocks [get_pins u_core.u_clk_rst.divider_*/CLK]
# The two divider registers feed each other, so they share one leaf and one delay
set divider_leaf [[sta::sta_to_db_pin [lindex $divider_clocks 0]] getNet]
foreach pin [lrange $divider_clocks 1 end] {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $divider_leaf
}

# Divider clock in the shift mode
# In the shift mode the divider registers are scan flops like any other, and
# the early tap left them 1.3 ns ahead of the rest of their chain. A mux on
# test_mode gives them there the clock of the port mux's shift input, once the
# balancing below has lined that up with the core registers, while the
# functional mode keeps the early tap. Taken after the port mux, that clock
# would close a loop through the divider, which the timer breaks by dropping
# the shift clock. Buffers that balance the divider go on the early input.
set port_mux [$block findInst u_core.u_clk_rst.u_port_mux.u_mux]
set divider_mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_2] divider_clock_mux]
set divider_net [odb::dbNet_create $block divider_clock]
$divider_net setSigType CLOCK
[$divider_mux findITerm A0] connect $divider_leaf
[$divider_mux findITerm S] connect [[$port_mux findITerm S] getNet]
[$divider_mux findITerm X] connect $divider_net
foreach pin $divider_clocks {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $divider_net
}
$divider_mux setLocation {*}[[[sta::sta_to_db_pin [lindex $divider_clocks 0]] getInst] getLocation]
$divider_mux setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement
foreach {tree mux} {port u_port_mux smp u_smp_mux ring u_ring_mux} {
  set mux_inst [$block findInst u_core.u_clk_rst.$mux.u_mux]
  set registers [register_pins [[$mux_inst findITerm X] getNet]]
  set functional_input [get_pins u_core.u_clk_rst.$mux.u_mux/A0]
  set offset [expr {[mean_latency $registers] - [get_property $functional_input arrival_max_rise]}]
  if {$tree eq "port"} {
    set divider_offset [expr {[mean_latency $registers] - [mean_latency $divider_clocks]}]
    dict set branch_roots divider $divider_clocks
    dict set offsets divider $divider_offset
  }
  dict set branch_roots $mux [list [get_pins u_core.u_clk_rst.$mux.u_mux/A1]]
  dict set offsets $mux $offset
}
dict for {root offset} $offsets {
  dict set means $root [expr {[mean_latency [dict get $branch_roots $root]] + $offset}]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set inserted 0
dict for {root pins} $branch_roots {
  set mean [dict get $means $root]
  set offset [expr {[dict exists $offsets $root] ? [dict get $offsets $root] : 0.0}]
  set root_pins [expr {[dict exists $offsets $root] ? $pins : [get_pins $root]}]
  if {$root eq "divider"} { set root_pins [get_pins divider_clock_mux/A0] }
  while {$mean < $latest - 0.05 && $inserted < 300} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [lindex $root_pins 0]] \
      -load_pins $root_pins -buffer_name clk_core_balance -net_name clk_core_balance_net]
    set new_inst [$block findInst [get_full_name $buffer]]
    $new_inst setLocation {*}[[[sta::sta_to_db_pin [lindex $root_pins 0]] getInst] getLocation]
    $new_inst setPlacementStatus PLACED
    incr inserted
    set mean [expr {[mean_latency $pins] + $offset}]
  }
  dict set means $root $mean
}
[$divider_mux findITerm A1] connect [[$port_mux findITerm A1] getNet]

# The port mux's shift input lies a mux and two tree levels above the port
# registers, so the divider's shift clock gets buffers of its own up to the
# latest branch, timed with test_mode set for this step only.
set_case_analysis 1 [get_ports test_mode]
set divider_pin [lindex $divider_clocks 0]
set shift_buffers 0
while {[mean_latency [list $divider_pin]] < $latest - 0.05 && $shift_buffers < 20} {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins divider_clock_mux/A1]] \
    -load_pins [get_pins divider_clock_mux/A1] -buffer_name clk_core_balance -net_name clk_core_balance_net]
  set new_inst [$block findInst [get_full_name $buffer]]
  $new_inst setLocation {*}[$divider_mux getLocation]
  $new_inst setPlacementStatus PLACED
  incr shift_buffers
}
puts [format "divider in the shift mode: %.3f ns after %d buffers" [mean_latency [list $divider_pin]] $shift_buffers]

# Falling-edge port register in the shift mode
# out_ready is sampled on the falling edge, and the clk_core input pad passes a
# falling edge about 0.6 ns later than a rising one, so in the shift mode this
# register came 0.54 ns after every other leaf (3.910 ns on 6566784). A mux on
# test_mode feeds its clock inverter there from higher up the balance chain of
# the port mux's shift input, one buffer at a time until it is no later than
# the latest branch. The mux's functional input is the root of the port
# tree, since the mux costs about as much as the two tree levels it skips.
foreach inst [$block getInsts] {
  if {[string match {u_core.u_out_port.ready_q*} [$inst getName]]} { set ready_flop $inst }
}
set ready_inverter [[driver_of [[$ready_flop findITerm CLK] getNet]] getInst]
set ready_mux [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_mux2_2] ready_clock_mux]
set ready_net [odb::dbNet_create $block ready_clock]
$ready_net setSigType CLOCK
[$ready_mux findITerm A0] connect [[$port_mux findITerm X] getNet]
[$ready_inverter findITerm A] disconnect
[$ready_inverter findITerm A] connect $ready_net
[$ready_mux findITerm X] connect $ready_net
[$ready_mux findITerm S] connect [[$port_mux findITerm S] getNet]
set chain_net [[$port_mux findITerm A1] getNet]
[$ready_mux findITerm A1] connect $chain_net
$ready_mux setLocation {*}[$ready_inverter getLocation]
$ready_mux setPlacementStatus PLACED
estimate_parasitics -placement

set ready_pin [get_pins [$ready_flop getName]/CLK]
set falling_edge [sta::time_sta_ui [lindex [[get_clocks clk_core] waveform] 1]]
proc ready_latency {} {
  global ready_pin falling_edge
  return [expr {[get_property $ready_pin arrival_max_rise] - $falling_edge}]
}
set steps 0
while {[ready_latency] > $latest} {
  set driver [driver_of $chain_net]
  if {$driver eq "NULL" || ![string match clk_core_balance* [[$driver getInst] getName]]} break
  set chain_net [[[$driver getInst] findITerm A] getNet]
  [$ready_mux findITerm A1] disconnect
  [$ready_mux findITerm A1] connect $chain_net
  estimate_parasitics -placement
  incr steps
}
puts [format "out_ready register in the shift mode: %.3f ns, %d buffers up the chain" [ready_latency] $steps]
set_case_analysis 0 [get_ports test_mode]
dict for {root mean} $means {
  puts [format "branch %-45s mean %.3f ns" $root $mean]
}

# SRAM clock taps
# An SRAM's inputs need 0.91 ns of hold at the slow corner and 0.36 ns at the
# fast one, so its clock should lead the registers at its pins. Each SRAM's
# gate is moved onto a tree net that already feeds those registers, two or one
# stages above their clones, so the two clock paths share the tree down to
# that net and OCV acts only below it. A tap is kept if it leaves the latest
# clk_core leaf within 0.02 ns of where it was. The lead is bounded for each
# SRAM by the skew group: the SRAM pin may lie at most 0.57 ns before the
# latest leaf, less a margin for routing.
proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  return [expr {[llength $clocks] ? [get_full_name [lindex $clocks 0]] : ""}]
}

proc latest_core_leaf {} {
  set latest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {[clock_of $pin] ne "clk_core"} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc sram_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      set neighbours [$net getITerms]
    } else {
      set driver [driver_of $net]
      while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
      }
      set neighbours [expr {$driver eq "NULL" ? {} : [list $driver]}]
    }
    foreach neighbour $neighbours {
      set flop [$neighbour getInst]
      if {[is_scan_flop $flop] && [clock_of [get_pins [$flop getName]/CLK]] eq "clk_core"} {
        lappend registers [$flop getName]
      }
    }
  }
  return [lmap name [lsort -unique $registers] {get_pins $name/CLK}]
}

proc nearest_pin {net x y} {
  set nearest 1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $nearest
}

# Tree nets above a register's clone, from the net that feeds the clone up
proc tree_nets_above {pin levels} {
  set nets {}
  set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq "NULL" || ![string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} { return $nets }
  set net [[[$driver getInst] findITerm CLK] getNet]
  while {[llength $nets] < $levels && $net ne "NULL"} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

set sram_margin 0.08
set sram_lead_cap 0.45
set sram_tap_reach [expr {80 * $dbu}]
set latest_leaf [latest_core_leaf]
puts [format "latest clk_core leaf before the SRAM taps: %.3f ns" $latest_leaf]
set report [open $build_dir/sram_taps.rpt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set registers [sram_registers $inst]
  [$inst findITerm A_BIST_CLK] disconnect
  [$inst findITerm A_BIST_CLK] connect [[$inst findITerm A_CLK] getNet]
  set clock_pins [list [get_pins [$inst getName]/A_CLK] [get_pins [$inst getName]/A_BIST_CLK]]
  set mean [mean_latency $registers]
  set bound [expr {min($sram_lead_cap, 0.57 - $sram_margin - ($latest_leaf - $mean))}]

  # Candidate taps one and two stages above the registers' clones, by the
  # number of those registers below them
  set counts {}
  foreach pin $registers {
    foreach net [lrange [tree_nets_above $pin 3] 1 end] stages {1 2} {
      dict incr counts [list $stages [$net getName]]
    }
  }
  set gate [driver_of [[$inst findITerm A_CLK] getNet]]
  set gate_inst [expr {$gate eq "NULL" ? "NULL" : [$gate getInst]}]
  set tapped ""
  if {$gate_inst ne "NULL" && [string match sg13g2_slgcp* [[$gate_inst getMaster] getName]]
      && [llength [[$gate getNet] getITerms]] == 3} {
    lassign [[$gate_inst findITerm GCLK] getAvgXY] found gate_x gate_y
    set old_net [[$gate_inst findITerm CLK] getNet]
    set candidates {}
    dict for {key count} $counts {
      lappend candidates [list {*}$key $count]
    }
    set candidates [lsort -index 0 -integer -decreasing [lsort -index 2 -integer -decreasing $candidates]]
    foreach candidate $candidates {
      lassign $candidate stages name count
      set net [$block findNet $name]
      if {$net eq $old_net || [llength [$net getITerms]] > 8} continue
      if {$stages == 1 && [nearest_pin $net $gate_x $gate_y] > $sram_tap_reach} continue
      [$gate_inst findITerm CLK] disconnect
      [$gate_inst findITerm CLK] connect $net
      estimate_parasitics -placement
      set lead [expr {[mean_latency $registers] - [get_property [lindex $clock_pins 0] arrival_max_rise]}]
      set latest [latest_core_leaf]
      if {$lead > 0.0 && $latest <= $latest_leaf + 0.02} {
        set tapped [format "%s, %d stages above the clones of %d registers, latest leaf %.3f ns" $name $stages $count $latest]
        break
      }
      [$gate_inst findITerm CLK] disconnect
      [$gate_inst findITerm CLK] connect $old_net
      estimate_parasitics -placement
    }
  }

  # Lead down to the bound
  for {set step 0} {$step < 12} {incr step} {
    set lead [expr {[mean_latency $registers] - [get_property [lindex $clock_pins 0] arrival_max_rise]}]
    if {$lead <= $bound} break
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $clock_pins 0]] \
      -load_pins $clock_pins -buffer_name clk_sram_delay -net_name clk_sram_delay_net]
    set new_inst [$block findInst [get_full_name $buffer]]
    lassign [[sta::sta_to_db_pin [lindex $clock_pins 0]] getAvgXY] found x y
    $new_inst setLocation $x $y
    $new_inst setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  set line [format "SRAM %-48s lead %.3f ns (bound %.3f) over %d registers, tap %s" [$inst getName] $lead $bound \
    [llength $registers] [expr {$tapped eq "" ? "unchanged" : $tapped}]]
  puts $line
  puts $report $line
}
puts $report [format "latest clk_core leaf after the SRAM taps: %.3f ns" [latest_core_leaf]]
close $report
detailed_placement

# Exceptions for this session only
# With both corners loaded the timer takes clk_port's latency from the wrong
# corner (2.2 ns for 4.8 at the slow one), and repair had put 25 delay cells on
# one path into it. Paths between clk_core and its divided clocks are left to
# sign-off, which loads one corner at a time. The SDC times port inputs from
# the pad edge of their clock, so after the tree they ask for the whole
# insertion delay as hold (fourteen delay cells on rst_n, which then failed
# its recovery check). Those inputs get their delay in flow/hold.tcl, one
# corner at a time.
foreach divided {clk_port clk_out} {
  set_false_path -from [get_clocks clk_core] -to [get_clocks $divided]
  set_false_path -from [get_clocks $divided] -to [get_clocks clk_core]
}
set_false_path -hold -from [all_inputs]

# Timing repair after the tree
# Setup is repaired on every endpoint to a margin of 0.3 ns, because sign-off
# read -0.94 ns on the routed layout of c8495e6 where this stage had estimated
# -0.49 ns for the same design. Hold is repaired with the 0.05 ns margin of
# the hold and ECO stages and may cost setup. A margin of 0.1 ns put a full
# delay cell (0.67 ns at the slow corner) on SRAM inputs that missed by a few
# picoseconds, 491 cells where 0.05 ns leaves 454.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
pull_delay_to_sram_pins
detailed_placement
estimate_parasitics -placement

# Electrical repair after the hold buffers
# Sign-off of 455b496 read SRAM output pins at 83 fF against 64 fF and an SRAM
# address pin at 1.15 ns of slew against 0.6 ns where this estimate passed, so
# the repair keeps 30% margins.
repair_design -slew_margin 30 -cap_margin 30

# Nets of more than eight pins
# repair_design counts the SRAM pins by their Liberty fanout load and leaves
# nine BIST inputs on one net, so such a net's loads go behind buffers, eight
# to a buffer.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [driver_of $net] eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  if {$groups < 2 || $groups > 8} continue
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set pins [lmap iterm $members {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [[lindex $members 0] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name fanout_split -net_name fanout_split_net
  }
  incr split
}
puts "nets split for fanout: $split"
detailed_placement
check_placement -verbose

write_db $build_dir/cts.odb
