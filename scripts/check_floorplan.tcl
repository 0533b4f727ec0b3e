# Holds the placed Fluke-RX and the flow's settings to the floorplan and scan targets.
# Inputs default to the build folder; FLOORPLAN_DB, PLACED_DB and SETTINGS override them.
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project_dir/build/fluke_rx"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/scan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/place.odb"}]
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$project_dir/flow/settings.tcl"}]

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

foreach file [list $floorplan_db $placed_db $settings] {
  if {![file readable $file]} {
    result inputs 0 "cannot read $file"
    exit 1
  }
}
source $settings

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

# Utilization at the floorplan, scan flops in, before any repair
set db [odb::dbDatabase_create]
odb::read_db $db $floorplan_db
set block [[$db getChip] getBlock]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} { set used [expr {$used + [area_of $inst]}] }
}
set core [$block getCoreArea]
set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result utilization [expr {abs($percent - 53.0) <= 1.0}] [format "%.2f %% at the floorplan (53 +-1)" $percent]
odb::dbDatabase_destroy $db

# Placed design
set db [odb::dbDatabase_create]
odb::read_db $db $placed_db
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
result square_die [expr {[$die dx] == [$die dy]}] \
  [format "%.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Memories: inside the core, on the placement grid, apart, pins toward the logic
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { lappend macros $inst } elseif {[$master isCore]} { lappend cells $inst }
}
result sram_count [expr {[llength $macros] == 7 || [llength $macros] == 6}] "[llength $macros] SRAMs"

set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set off_grid {}
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} { lappend off_grid [$inst getName] }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
result sram_grid [expr {![llength $off_grid]}] [expr {[llength $off_grid] ? "off the grid: $off_grid" : "every SRAM on the site and row grid"}]
set overlaps {}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMax] > [$q xMin] && [$q xMax] > [$p xMin] && [$p yMax] > [$q yMin] && [$q yMax] > [$p yMin]} {
      lappend overlaps "[$a getName] and [$b getName]"
    }
  }
}
result sram_overlap [expr {![llength $overlaps]}] [expr {[llength $overlaps] ? [join $overlaps ", "] : "no two SRAMs overlap"}]
result sram_in_core [expr {![llength $outside]}] [expr {[llength $outside] ? "outside the core: $outside" : "every SRAM inside the core"}]

# The side of the macro on which its clock pin lies, after orientation
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set distances [list \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set sides {}
set halo [expr {round(40.0 * $dbu)}]
set rows {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[string match *u_frame_fifo* $name]} {
    set expected west
  } elseif {[regexp {g_ch\\?\[([0-2])\\?\]} $name]} {
    set expected south
  } else {
    set expected north
  }
  set side [pin_side $inst]
  if {$side ne $expected} { lappend sides "$name faces $side, not $expected" }
}
result sram_orientation [expr {![llength $sides]}] [expr {[llength $sides] ? [join $sides "; "] : "north row faces south, middle row north, frame FIFO west"}]

# Keep-outs: no cell within the halo of any SRAM
result halo_setting [expr {$macro_halo >= 40.0}] "macro_halo $macro_halo um (40)"
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cb [$cell getBBox]
    if {[$cb xMax] > $x0 && [$cb xMin] < $x1 && [$cb yMax] > $y0 && [$cb yMin] < $y1} { incr intruders }
  }
}
result sram_keepout [expr {$intruders == 0}] "$intruders cells inside a 40 um halo"

# Pads on their edges
proc edge_of {inst} {
  upvar #0 die die
  set box [$inst getBBox]
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

set expected_edge {}
foreach port {clk_smp smp_valid} { dict set expected_edge $port west }
foreach bit {0 1 2} { dict set expected_edge smp_ch\[$bit\] west }
for {set bit 14} {$bit <= 23} {incr bit} { dict set expected_edge smp_iq\[$bit\] west }
dict set expected_edge clk_core south
for {set bit 0} {$bit <= 13} {incr bit} { dict set expected_edge smp_iq\[$bit\] south }
foreach port {clk_out out_valid out_last out_ready} { dict set expected_edge $port east }
for {set bit 0} {$bit <= 7} {incr bit} { dict set expected_edge out_data\[$bit\] east }
foreach port {clk_ring ring_in ring_en ring_out rst_n scan_en test_mode} { dict set expected_edge $port north }

set misplaced {}
set south_pads {}
set supplies {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  set edge [edge_of $inst]
  if {[string match *South* [string totitle $edge]]} { lappend south_pads [list [[$inst getBBox] xMin] $inst] }
  if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master -> kind]} {
    dict incr supplies "$edge $kind"
    continue
  }
  set port ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
      set bterms [[$iterm getNet] getBTerms]
      if {[llength $bterms]} { set port [[lindex $bterms 0] getName] }
    }
  }
  if {![dict exists $expected_edge $port] || [dict get $expected_edge $port] ne $edge} {
    lappend misplaced "$port on $edge"
  }
  dict unset expected_edge $port
}
foreach port [dict keys $expected_edge] { lappend misplaced "$port has no pad" }
result pad_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join $misplaced ", "] : "49 signal pads on their edges"}]

set supply_errors {}
foreach {edge core_pairs} {west 1 south 1 east 2 north 2} {
  foreach {kind count} [list Vdd $core_pairs Vss $core_pairs IOVdd 1 IOVss 1] {
    set found [expr {[dict exists $supplies "$edge $kind"] ? [dict get $supplies "$edge $kind"] : 0}]
    if {$found != $count} { lappend supply_errors "$edge $kind $found (want $count)" }
  }
}
result supply_pads [expr {![llength $supply_errors]}] [expr {[llength $supply_errors] ? [join $supply_errors ", "] : "6 VDD, 6 VSS, 4 IOVDD, 4 IOVSS by edge"}]

set westmost [lindex [lsort -integer -index 0 $south_pads] 0 1]
set first ""
foreach iterm [$westmost getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} { set first [[$iterm getNet] getName] }
}
result clock_pad [expr {$first eq "clk_core"}] "westmost south pad is [expr {$first eq "" ? [$westmost getName] : $first}]"

# Scan
set flops 0
set open_inputs 0
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flops
    if {[[$inst findITerm SCD] getNet] eq "NULL"} { incr open_inputs }
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {$flops > 0 && ![llength $plain]}] "$flops scan flops, [llength $plain] plain flops"

# Each chain is traced from its scan input pad through SCD pins and lockup latches
proc pad_net {port pin} {
  upvar #0 block block
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [[$inst findITerm $pin] getNet] }
  }
  return NULL
}

# Buffers that repair put on chain nets are looked through
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc next_link {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} { return [list flop $inst] }
      if {$master eq "sg13g2_dllrq_1" && $pin eq "D"} { return [list latch $inst] }
      if {$master eq "sg13g2_mux2_1" && $pin eq "A1" && [string match scan_out_mux_* [$inst getName]]} { return [list out $inst] }
      if {[is_buffer $inst]} { lappend nets [[$inst findITerm X] getNet] }
    }
  }
  return {}
}

proc root_net {net} {
  global roots
  if {[info exists roots($net)]} { return $roots($net) }
  set start $net
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver]} { return [set roots($start) $net] }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Placement leaves the chains to the stitching stage, whose database can be
# given as PLACED_DB
if {$open_inputs == $flops} {
  puts [format "%-4s %-22s %s" NOTE scan_chains "not stitched in this database: scan inputs open on all $flops flops"]
  set chains 0
} else {
  set chains 4
}
set lengths {}
set chain_errors {}
set enable [pad_net scan_en p2c]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [pad_net smp_iq\[$chain\] p2c]
  set count 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $count <= $flops} {
    lassign [next_link $net] kind inst
    if {$kind eq "flop"} {
      incr count
      set last $inst
      if {[root_net [[$inst findITerm SCE] getNet]] ne $enable} { lappend chain_errors "[$inst getName] SCE off scan_en" }
      set net [[$inst findITerm Q] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$inst findITerm Q] getNet]
    } elseif {$kind eq "out"} {
      set pad [[$inst findITerm X] getNet]
      if {$pad ne [pad_net out_data\[$chain\] c2p]} { lappend chain_errors "chain $chain leaves on the wrong pad" }
      set ended 1
      break
    } else {
      break
    }
  }
  if {!$ended} { lappend chain_errors "chain $chain does not reach out_data\[$chain\]" }
  if {$last ne "" && [string match *stage1* [$last getName]]} { lappend chain_errors "chain $chain ends on a synchronizer's first stage" }
  lappend lengths $count
}
if {$chains} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set total [tcl::mathop::+ {*}$lengths]
  if {$total != $flops} { lappend chain_errors "$total of $flops flops on the chains" }
  if {$longest > 1.05 * $shortest} { lappend chain_errors "lengths differ by more than 5%" }
  result scan_chains [expr {![llength $chain_errors]}] \
    "lengths [join $lengths {, }][expr {[llength $chain_errors] ? "; [join [lrange $chain_errors 0 4] {; }]" : ""}]"
}

# Routing layers in the settings
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
result routing_layers [expr {$max_routing_layer eq "Metal5" && $min_routing_layer in $layers}] \
  "signals on $min_routing_layer to $max_routing_layer (Metal1 to Metal5)"
result supply_layer [expr {$top_supply_layer eq "TopMetal2"}] "grid up to $top_supply_layer (TopMetal2)"

exit [expr {$failures ? 1 : 0}]
