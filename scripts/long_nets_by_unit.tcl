# Usage: DB=place.odb [SPEF=eco_1_in.spef] [MODE=func|shift] [MARGIN=0.5] [TOP=40] [OUT=dir] openroad -exit -no_init -threads 2 scripts/long_nets_by_unit.tcl
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set odb [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.5}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : 40}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$project_dir/build/own/long_nets"}]

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

if {$odb eq "" || ![file readable $odb]} { fail "cannot read database '$odb'" }
if {$spef ne "" && ![file readable $spef]} { fail "cannot read SPEF '$spef'" }
if {![file readable $project_dir/constraints/fluke_rx_$mode.sdc]} { fail "no constraints for mode '$mode'" }
if {![string is double -strict $margin]} { fail "MARGIN '$margin' is not a number" }
if {![string is integer -strict $top] || $top < 1} { fail "TOP '$top' is not a positive count" }
file mkdir $out

# Views of the slow corner only
# setup.tcl makes its build folder on loading, so it is pointed at OUT.
set ::env(BUILD_DIR) $out
source $project_dir/flow/setup.tcl
read_corner_views slow
if {[catch {read_db $odb} message]} { fail "cannot read database $odb: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $odb" }
set dbu [$block getDbUnitsPerMicron]

# A database has a clock tree from cts.odb on
set clock_buffers 0
set routed_nets 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    incr signal_nets
    if {[$net getWire] ne "NULL"} { incr routed_nets }
  }
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
      incr clock_buffers
    }
  }
}
set clock_tree [expr {$clock_buffers > 0}]

# Constraints and parasitics
if {$clock_tree} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $project_dir/constraints/fluke_rx_$mode.sdc} message]} { fail "cannot read constraints of mode $mode: $message" }
source_wire_rc slow
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# The SPEF is read as the ECO stage reads it, with sign-off's slow-corner
# scaling of the capacitance, so that the worst slack is that stage's figure.
# Plain read_spef reads the worst FFT path about 0.4 ns better.
if {$spef ne ""} {
  source $project_dir/flow/signoff_timing.tcl
  set scaled $out/[file rootname [file tail $spef]]_slow.spef
  if {[catch {read_signoff_spef $spef slow $scaled} message]} {
    file delete -force $scaled
    fail "cannot read SPEF $spef: $message"
  }
  file delete -force $scaled

  # Drivers that the SPEF leaves without parasitics, wholly or in part
  # The extraction leaves out the nets between ports and pads, and the clock
  # tree's dummy loads drive nothing.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set counts {}
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isPad]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
      }
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line of report_parasitic_annotation: $line"
    }
  }
  if {[dict size $counts] != 2} { fail "report_parasitic_annotation gave no driver counts" }
  if {[llength $missing]} {
    fail "$spef has no parasitics for [llength $missing] drivers with loads in $odb ([join [lrange $missing 0 2] {, }] ...)"
  }
  set parasitics [format "%s, capacitance times 1.12, %d drivers unannotated and %d in part" $spef \
    [dict get $counts unannotated] [dict get $counts {partially unannotated}]]
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement with the fitted wire RC"
}

# Unit of an instance
# Units sit one level below u_core, and one further level inside a channel
# (g_ch[2].u_bb), the FFT (u_fft.u_cmul, u_fft.u_mem_a) and acquisition
# (u_acq.u_rssi). An SRAM macro is a unit of its own. A cell without a
# hierarchical name returns "" and is resolved along its path. Net names are
# not used, because a net between two units may carry either unit's name
# (the Q net of g_ch[1].u_dec.out_valid is g_ch[1].u_bb.wr_valid).
proc hierarchy_unit {name} {
  set hierarchy [join [lrange [split [string map {\\ {}} $name] .] 0 end-1] .]
  if {[regexp {^u_core\.(?:g_ch\[\d+\]|u_fft|u_acq)\.u_[^.]+} $hierarchy unit]} { return $unit }
  if {[regexp {^u_core\.[^.]+} $hierarchy unit]} { return $unit }
  return ""
}

proc instance_unit {inst} {
  set master [$inst getMaster]
  if {[$master isPad]} { return pads }
  set unit [hierarchy_unit [$inst getName]]
  if {[$master isBlock]} { return "$unit SRAM" }
  return $unit
}

# Unit of the named cells that an unnamed endpoint cell drives, such as the
# registers behind a clock gate clone, through at most three unnamed cells
proc fanout_unit {inst {depth 3}} {
  set units {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set unit [instance_unit [$load getInst]]
      if {$unit eq "" && $depth > 1} { set unit [fanout_unit [$load getInst] [expr {$depth - 1}]] }
      if {$unit ne ""} { dict incr units $unit }
    }
  }
  if {![dict size $units]} { return "" }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
}

# Centre-line length of a routed net, or the half perimeter of its pins
proc net_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set box [$net getTermBBox]
    return [list [expr {([$box dx] + [$box dy]) / double($dbu)}] hpwl]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return [list [expr {$length / double($dbu)}] routed]
}

# Worst path to every endpoint within the margin
set worst_slack [sta::worst_slack -max]
set path_limit 1000000
set paths [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
if {![llength $paths]} {
  if {$worst_slack < $margin} {
    fail [format "worst setup slack %.3f ns is below %s ns, but no path was found under it" $worst_slack $margin]
  }
  fail [format "no setup endpoint within %s ns (worst slack %.3f ns), so there is nothing to list" $margin $worst_slack]
}
if {[llength $paths] >= $path_limit} { fail "more than $path_limit endpoints within $margin ns" }

# Nets on those paths
# Each net keeps the path of least slack through it, with that path's load
# pin and units. Pairs count a net once for each pair that it joins.
set cell_units {}
set cell_insts {}
set nets {}
set pair_nets {}
set pair_slack {}
foreach path $paths {
  set slack [get_property $path slack]
  set startpoint [get_full_name [get_property $path startpoint]]
  set pins {}
  set started 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $startpoint} { set started 1 }
    if {$started} { lappend pins $pin }
  }
  if {![llength $pins]} { fail "path to [get_full_name [get_property $path endpoint]] has no point at its startpoint $startpoint" }

  # Cells along the path, a port standing for its pad
  set cells {}
  set cell_of_pin {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      set cell [get_full_name $pin]
      dict set cell_units $cell pads
    } else {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $cell_units $cell]} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict set cell_insts $cell $inst
        dict set cell_units $cell [instance_unit $inst]
      }
    }
    lappend cell_of_pin $cell
    if {[lindex $cells end] ne $cell} { lappend cells $cell }
  }

  # Unnamed cells, from synthesis or the flow, take the unit of the next
  # named cell downstream, so the logic in front of a register counts to the
  # register's unit. An unnamed endpoint (a clock gate clone) takes the unit
  # of the cells that it drives, and a path that ends at a port takes the
  # last named unit upstream.
  set units [lmap cell $cells { dict get $cell_units $cell }]
  set next ""
  if {[lindex $units end] eq ""} {
    set next [fanout_unit [dict get $cell_insts [lindex $cells end]]]
  }
  for {set i [expr {[llength $units] - 1}]} {$i >= 0} {incr i -1} {
    if {[lindex $units $i] eq ""} { lset units $i $next } else { set next [lindex $units $i] }
  }
  set previous ""
  for {set i 0} {$i < [llength $units]} {incr i} {
    if {[lindex $units $i] eq ""} { lset units $i $previous } else { set previous [lindex $units $i] }
  }
  set resolved {}
  foreach cell $cells unit $units {
    if {$unit eq ""} { fail "no unit for $cell on the path to [get_full_name [get_property $path endpoint]]" }
    dict set resolved $cell $unit
  }

  # Net hops: consecutive points on different cells
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set driver_cell [lindex $cell_of_pin $i-1]
    set load_cell [lindex $cell_of_pin $i]
    if {$driver_cell eq $load_cell} continue
    set driver_pin [lindex $pins $i-1]
    set load_pin [lindex $pins $i]
    set sta_net [get_nets -quiet -of_objects $load_pin]
    if {[llength $sta_net] != 1} { fail "no net at [get_full_name $load_pin] on the path to [get_full_name [get_property $path endpoint]]" }
    set net [sta::sta_to_db_net $sta_net]
    set name [get_full_name $sta_net]
    set pair [list [dict get $resolved $driver_cell] [dict get $resolved $load_cell]]
    if {![dict exists $nets $name]} {
      lassign [net_length $net] length measure
      set fanout [llength [get_pins -quiet -of_objects $sta_net -filter "direction == input"]]
      dict set nets $name [dict create length $length measure $measure fanout $fanout slack $slack \
        driver [get_full_name $driver_pin] load [get_full_name $load_pin] pair $pair]
    } elseif {$slack < [dict get $nets $name slack]} {
      dict set nets $name slack $slack
      dict set nets $name load [get_full_name $load_pin]
      dict set nets $name pair $pair
    }
    dict set pair_nets $pair $name 1
    if {![dict exists $pair_slack $pair] || $slack < [dict get $pair_slack $pair]} {
      dict set pair_slack $pair $slack
    }
  }
}
if {![dict size $nets]} { fail "no net on the [llength $paths] paths within $margin ns" }

# Header
set stem [file rootname [file tail $odb]]_$mode
set measures {}
dict for {name net} $nets { dict incr measures [dict get $net measure] }
set header [list \
  "database     $odb ($routed_nets of $signal_nets signal nets routed)" \
  "parasitics   $parasitics" \
  "mode         $mode" \
  "corner       slow" \
  "clocks       [expr {$clock_tree ? "propagated ($clock_buffers clock nets driven by tree buffers)" : {ideal (no clock tree)}}]" \
  [format "worst setup slack  %.3f ns" $worst_slack] \
  "endpoints with setup slack below $margin ns  [llength $paths]" \
  "nets on their worst paths  [dict size $nets] ([join [lmap {measure count} $measures { format {%d by %s} $count [dict get {routed {routed wire} hpwl {pin HPWL}} $measure] }] {, }])"]
foreach line $header { puts $line }

# Unit pairs by total length
set rows {}
dict for {pair names} $pair_nets {
  set total 0.0
  set longest 0.0
  foreach name [dict keys $names] {
    set length [dict get $nets $name length]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
  }
  lappend rows [list {*}$pair [dict size $names] $total $longest [dict get $pair_slack $pair]]
}
set rows [lsort -real -decreasing -index 3 $rows]
set file [open $out/${stem}_unit_pairs.tsv w]
foreach line $header { puts $file "# $line" }
puts $file "driver_unit\tload_unit\tnets\ttotal_um\tlongest_um\tworst_slack_ns"
puts "\nunit pairs by total net length"
puts [format "  %-30s %-30s %5s %10s %9s %8s" "driver unit" "load unit" nets "total um" "longest" slack]
foreach row $rows {
  lassign $row driver_unit load_unit count total longest slack
  puts $file [format "%s\t%s\t%d\t%.1f\t%.1f\t%.3f" $driver_unit $load_unit $count $total $longest $slack]
  puts [format "  %-30s %-30s %5d %10.1f %9.1f %8.3f" $driver_unit $load_unit $count $total $longest $slack]
}
close $file

# Longest nets
set rows {}
dict for {name net} $nets {
  lappend rows [list $name [dict get $net length] [dict get $net measure] [dict get $net fanout] [dict get $net driver] [dict get $net load] \
    [dict get $net slack] [dict get $net pair]]
}
set rows [lrange [lsort -real -decreasing -index 1 $rows] 0 $top-1]
set file [open $out/${stem}_nets.tsv w]
foreach line $header { puts $file "# $line" }
puts $file "net\tlength_um\tmeasure\tfanout\tdriver_pin\tload_pin\tworst_slack_ns\tdriver_unit\tload_unit"
puts "\nlongest [llength $rows] nets"
puts [format "  %9s %-6s %6s %8s  %-44s %-44s %s" "length um" "" fanout slack "driver pin" "load pin" "unit pair"]
foreach row $rows {
  lassign $row name length measure fanout driver load slack pair
  lassign $pair driver_unit load_unit
  puts $file [format "%s\t%.1f\t%s\t%d\t%s\t%s\t%.3f\t%s\t%s" $name $length $measure $fanout $driver $load $slack $driver_unit $load_unit]
  puts [format "  %9.1f %-6s %6d %8.3f  %-44s %-44s %s -> %s" $length $measure $fanout $slack $driver $load $driver_unit $load_unit]
}
close $file
puts "\nPASS [dict size $nets] nets on [llength $paths] paths within $margin ns, [dict size $pair_nets] unit pairs: $out/${stem}_unit_pairs.tsv, $out/${stem}_nets.tsv"
