# Fluke-RX scan chains, stitched by location on the placed design
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/scan_chains.tcl

load_stage $build_dir/place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# Scan flops by test-mode tree
set by_tree {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  if {[[$inst findITerm SCE] getNet] ne "NULL"} {
    error "[$inst getName] is stitched already"
  }
  dict lappend by_tree [flop_tree $inst] $inst
}
if {[dict exists $by_tree unknown]} {
  error "[llength [dict get $by_tree unknown]] scan flops on no known test-mode tree"
}

# Order within each tree by location, in a serpentine over bands 60 um high
set dbu [$block getDbUnitsPerMicron]
set band [expr {60 * $dbu}]
set by_location {}
dict for {tree flops} $by_tree {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend placed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    lappend ordered [lindex $item 2]
  }
  dict set by_location $tree $ordered
}

# Chain order by tree
# Every chain takes a quarter of each tree. It starts on sample flops, because
# its scan input is a clk_smp port in the functional mode, and ends on port
# flops, because its scan output shares out_data with the clk_port registers.
# The ring flops come before the core ones, so that every step between trees is
# a crossing that the functional constraints already bound.
set chains 4
set tree_order {smp ring core port}
set chain_flops [lrepeat $chains {}]
foreach tree $tree_order {
  if {![dict exists $by_location $tree]} continue
  set flops [dict get $by_location $tree]
  set share [expr {int(ceil([llength $flops] / double($chains)))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    lset chain_flops $chain [concat [lindex $chain_flops $chain] \
      [lrange $flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]]
  }
  dict unset by_location $tree
}
if {[dict size $by_location]} {
  error "scan flops on trees outside the chain order: [dict keys $by_location]"
}

# Shared nets and masters
set scan_enable [pad_net scan_en p2c]
set test_mode [pad_net test_mode p2c]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set mux_master [$db findMaster sg13g2_mux2_1]

# Stitching
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $chain_flops $chain]

  # A chain must not end on a synchronizer's first stage, so such a flop
  # trades places with the nearest other flop of its tree
  set last [lindex $flops end]
  if {[is_first_stage $last]} {
    set index [expr {[llength $flops] - 2}]
    while {[is_first_stage [lindex $flops $index]] || [flop_tree [lindex $flops $index]] ne [flop_tree $last]} {
      incr index -1
    }
    lset flops end [lindex $flops $index]
    lset flops $index $last
  }

  set previous ""
  set scan_data [pad_net smp_iq\[$chain\] p2c]
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable

    # Lockup latch where the chain leaves one test-mode tree for another. It is
    # open while the earlier flop's clock is low, so the next tree samples the
    # bit that was launched a half cycle before. A falling-edge flop (out_ready)
    # gets one from a rising-edge flop of its own tree too, or it would take the
    # bit launched in the same cycle and shorten the chain by one. After a
    # falling-edge flop the half cycle is there already.
    if {$previous ne "" && ![falls $previous] && ([flop_tree $previous] ne [flop_tree $inst] || [falls $inst])} {
      set clock [[$previous findITerm CLK] getNet]
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set high [odb::dbNet_create $block ${name}_high]
      set held [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect $clock
      [$latch findITerm D] connect $scan_data
      [$latch findITerm Q] connect $held
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
      }
      set scan_data $held
      incr lockups
    }

    [$inst findITerm SCD] connect $scan_data
    set scan_data [[$inst findITerm Q] getNet]
    set previous $inst
  }

  # Chain end
  # Synthesis folded the tied scan_out into the output gating, so no scan_out
  # net is left. A mux at the pad puts the chain on out_data while test_mode is 1.
  set pad_input [pad_net out_data\[$chain\] c2p]
  set driver [driver_of $pad_input]
  set functional [odb::dbNet_create $block scan_out_functional_$chain]
  $driver disconnect
  $driver connect $functional
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $scan_data
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $pad_input
  $mux setLocation {*}[[$driver getInst] getLocation]
  $mux setPlacementStatus PLACED
}
puts "scan lockup latches: $lockups"
global_connect

# Buffering of scan_en and of the loaded Q nets
# repair_design leaves nets under case analysis alone, so scan_en is released
# for this step and would otherwise keep its 14,000 loads on one pad.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build_dir/scan_stitch.odb

report_chains $build_dir/scan_chains.rpt
