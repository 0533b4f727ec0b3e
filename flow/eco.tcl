# Fluke-RX ECO on the routed database: repairs timed on extracted parasitics
# Run alone with MODE (func or shift), CORNER (slow or fast), FROM and TO
# (stage names), after extract.tcl has written FROM's parasitics to
# build/TO_in.spef. ROUND=further skips a setup round on a layout that meets;
# ROUND=clock trims the clock skew only (clock_trim.tcl).
#
# Repairs before routing time long wires with the platform's per-micron
# estimate, whose resistance is about three times the extracted one: on the
# routed layout of 16d727c a fanout buffer on rst_n was estimated at 0.73 ns and
# extracted at 0.24 ns, so the shift mode's removal checks from rst_n passed in
# the hold stage and missed by 0.57 ns once routed, and delay cells placed far
# from an SRAM drove its address pins at 1.55 ns of slew. This stage extracts
# the routed layout, repairs slew, capacitance, setup and hold against those
# parasitics, places only the new and resized cells, and routes again only the
# nets whose pins changed.
#
# One corner per session: with both loaded, the timer takes the port clock's
# latency up to its divider from the slow corner at the fast one too, and
# read hold 1.35 ns short at the port clock's reset synchronizer and 0.27 ns
# short in the output port, which repair then chased.
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set from $::env(FROM)
set to $::env(TO)
set round [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : ""}]

read_corner_views $corner
read_db $build_dir/$from.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/fluke_rx_$mode.sdc
source_wire_rc $corner
source $project_dir/flow/signoff_timing.tcl
source $project_dir/flow/long_nets.tcl
source $project_dir/flow/antenna_margin.tcl
source $project_dir/flow/clock_trim.tcl
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
# Clock nets that a round routes again keep to Metal3 and above. In the
# release run of 0278d81 the shift clock round resized 22 leaf buffers, and
# the incremental router took their parent net clknet_6_21_0 from 39 um of
# Metal2 to 433 um (975 to 1,751 ohm of segment resistance): the latest leaf
# moved from 3.414 ns, as the round had judged it on the old wires, to
# 3.550 ns once extracted, over the 3.5 ns limit. With this range, on a copy
# of that build's ECO stage from the same round on, the net kept 14 um of
# Metal2 and the func clock figures after the clock rounds were 3.496 ns and
# 0.568 ns of skew; the new wire to a resized buffer still costs about
# 0.1 ns that the round does not foresee (runs/recovery.rst).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer

# Margins kept for sign-off, whose slack this session reads to within a few
# picoseconds once its corner scaling and checks are loaded
set setup_margin 0.05
set hold_margin 0.05
# Setup repair in func at the slow corner aims higher: the wires of the cells
# that a round adds or resizes are not extracted until the next round, and on
# the trial layout they took back 0.19 to 0.26 ns of the slack that the round
# had read (runs/eco.rst)
set setup_target 0.25
# A stage slower than this on a path within the setup margin is a weak driver
# on a long wire (long_nets.tcl)
set stage_limit 0.45
# Gates within this percentage of an antenna limit get a diode
# (antenna_margin.tcl)
set antenna_margin 10
set fills {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Parasitics extracted from the routed layout by extract.tcl. The resizer
# then times the nets that it makes without wires (EST-0027), so this stage
# mends by sizing more than by buffering; an estimate beneath the SPEF stops
# it (EST-0104).
read_signoff_spef $build_dir/${to}_in.spef $corner

set report [open $build_dir/$to.rpt w]
proc figures {report label} {
  report_worst_slack -max
  report_worst_slack -min
  puts $report [format "%-7s setup WNS %8.3f ns  TNS %9.3f ns  hold WNS %8.3f ns  TNS %9.3f ns  slew misses %d  cap misses %d" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $report
}
puts $report "ECO in mode $mode at the $corner corner, parasitics extracted from $from"
figures $report before

# A further setup round (ROUND=further) changes nothing once the extracted
# layout meets the margin with no slew or capacitance miss: on the release
# build of 3c15911 the third round started at -0.019 ns, read +0.238 ns after
# its edits and came to -0.042 ns once its new wires were extracted, so a round
# run on a layout that meets can only lose slack.
if {$round eq "further"
    && [sta::worst_slack -max] >= $setup_margin && [dict size [electrical_drivers]] == 0} {
  write_db $build_dir/$to.odb
  puts $report "met at the margin: round skipped, layout kept"
  close $report
  puts [exec cat $build_dir/$to.rpt]
  exit
}

# What each instance and net is before the edits
set block [ord::get_db_block]
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_signature $net]
}

# Edits
remove_fillers
global_route -start_incremental

# Registers keep their size in the repairs. A larger register is legalized where
# a site is free, which in the dense units can be 80 um from the clock-gate
# clone that drives it: in the build of 0cc0413 the first two setup rounds moved
# two FFT multiplier registers so, and the clone's net then gave their clock
# pins 192 ps of slew at the typical corner, over the 150 ps limit. A clone has
# one size and no later round balances its net again. The register masters are
# barred for the session's repairs rather than the registers held, since the
# resizer stops on a held load pin where it buffers a net (RSZ-3006). Every
# flop is a scan flop by then, and the latches have one size.
set register_masters [get_lib_cells sg13g2_sdf*]
if {$round ne "clock"} {
  set_dont_use $register_masters
}
if {$round eq "clock"} {
  # Clock skew only (clock_trim.tcl)
  trim_clock_skew $mode $report
} elseif {$corner eq "slow"} {
  repair_design -slew_margin 10 -cap_margin 10
  size_new_buffers $before_insts $report
  set drivers [electrical_drivers]
  if {$mode eq "func"} {
    set drivers [dict merge $drivers [slow_stage_drivers $setup_target $stage_limit]]
  }
  drive_long_nets $drivers $report
}
# The resizer builds trees from the session's global routes, and a net whose
# route misses some of its pins stops it (RSZ-0074: in a second trial round on
# the release build's final layout, on a buffer's net that the round before had
# routed, and again with -skip_buffering). A repair stopped so leaves the
# design as the resizer had it then, and the round goes on and says so in its
# report.
proc repair {report label args} {
  if {[catch {repair_timing {*}$args} message]} {
    puts $report "$label repair stopped: $message; the round goes on from there"
    flush $report
  }
}
if {$round ne "clock"} {
  if {$mode eq "func" && $corner eq "slow"} {
    repair $report setup -setup -setup_margin $setup_target -max_passes 50
  }
  repair $report hold -hold -hold_margin $hold_margin -setup_margin $setup_margin
  # Antenna diodes, judged on the wires as routed before this session's edits
  add_diodes [near_limit_gates $antenna_margin] antenna_$to $report
}
if {$round ne "clock"} {
  unset_dont_use $register_masters
}
figures $report edited

# Only new and resized cells move
legalize_new_cells [dict map {name entry} $before_insts {lindex $entry 0}]

# Nets to route again: those of new, resized or moved cells, and those whose
# pins changed
set changed 0
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name]} {
    if {[dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} { incr resized }
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set reroute([$net getName]) 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
    set reroute($name) 1
  }
}

# The detailed router stopped a second ECO round with DRT-0206 (pins not
# visited) on the clk_core trunk nets, whose double-width rule no round had
# touched, so the nets with a non-default rule are routed again in every round
# that routes.
if {[array size reroute]} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set reroute([$net getName]) 1
    }
  }
}

set rerouted [open $build_dir/${to}_rerouted.txt w]
foreach name [lsort [array names reroute]] {
  puts $rerouted "$name [[$block findNet $name] getSigType]"
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
close $rerouted
puts $report "new cells $new_cells, resized $resized, nets routed again $changed"
global_route -end_incremental -congestion_report_file $build_dir/${to}_congestion.rpt

# A session with nothing to change keeps the routing as it is
if {$changed == 0} {
  filler_placement $fills
  global_connect
  write_db $build_dir/$to.odb
  puts $report "no change: routing kept"
  close $report
  puts [exec cat $build_dir/$to.rpt]
  exit
}

# Fill cells before detailed routing, as in the route stage
filler_placement $fills
global_connect
detailed_route -output_drc $build_dir/${to}_drc.rpt -drc_report_iter_step 10 -verbose 1

# Antennas on the new wires
set antennas [check_antennas -report_file $build_dir/${to}_antennas.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement $fills
  global_connect
  detailed_route -output_drc $build_dir/${to}_drc.rpt -drc_report_iter_step 10 -verbose 1
  set antennas [check_antennas -report_file $build_dir/${to}_antennas.rpt]
  puts "antenna round $round: $antennas nets"
}
write_db $build_dir/$to.odb

set violations 0
if {[file exists $build_dir/${to}_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $build_dir/${to}_drc.rpt]]]
}
puts $report "router DRC violations: $violations"
puts $report "antenna violations: $antennas"
close $report
puts [exec cat $build_dir/$to.rpt]
