# Fluke-RX placement: global placement, electrical repair, legalization
source [file join [file dirname [info script]] setup.tcl]

load_stage $build_dir/pdn.odb

# Cells kept out of placement and repair
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Regions for units whose place the data flow fixes
if {[llength $place_regions]} {
  source $project_dir/flow/scan_chains.tcl
  source $project_dir/flow/regions.tcl
}

# Global placement
# Timing-driven placement is left off, because it fails on this kit once the
# scan flops are in.
global_placement -density $place_density

# The regions guide global placement only. Repair and clock cells join no
# group, and the legalizer cannot place them inside a full region.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

# Wide pad inputs
# repair_design leaves a net alone while a pad drives it, so every input pad
# other than a clock's with more than eight loads (scan_en, test_mode) first
# gets a buffer of its own.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} continue
  set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
  set net [[$inst findITerm p2c] getNet]
  if {$port in $clock_ports || [llength [$net getITerms]] <= 9} continue
  set pad [$inst getBBox]
  set x [expr {min(max(([$pad xMin] + [$pad xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$pad yMin] + [$pad yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 -buffer_name ${port}_pad_buffer \
    -location [list $x $y]
}

# Electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

detailed_placement

# Setup repair
# repair_design meets the fanout limit of 8 with chains of small buffers, which
# alone cost several nanoseconds on wide nets, so timing is repaired right after.
# repair_timing in turn can string dozens of rebuffer cells one after another
# on a side path and then stop on it, so each such chain is removed after
# each of two rounds.
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {[string match rebuffer* $driver]} { lappend names [$inst getName] $driver }
  }
  return [lsort -unique $names]
}

foreach pass {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  set chained [rebuffer_chains]
  puts "rebuffer chains after repair $pass: [llength $chained] cells"

  # An empty list would make remove_buffers strip every buffer
  set cells [get_cells -quiet $chained]
  if {[llength $chained] && [llength $cells] == [llength $chained]} {
    remove_buffers {*}$cells
  }
}

# Legalization
# A last repair on the legal placement only sizes and swaps, so that it adds no
# buffer chain, and a second legalization follows.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence unbuffer,sizeup,swap
detailed_placement
check_placement -verbose
connect_supplies

# Guards for CI: every endpoint timed, every supply pin on its net
# A forwarded clock's own port (clk_out) counts as an endpoint without an output
# delay, although it is the reference of the port's delays, so it is left out.
# So are the scan inputs of the flops, which the next stage stitches.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set incomplete 0
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 1] {
  set objects [lmap name [lrange $problem 1 end] {
    expr {$name in $clock_sources || [regexp {/SC[DE]$} $name] ? [continue] : $name}
  }]
  if {[llength $objects]} {
    puts "[lindex $problem 0] [lrange $objects 0 9]"
    incr incomplete
  }
}
if {$incomplete} {
  error "timing setup is incomplete"
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are on no net"
}

write_db $build_dir/place.odb

# Figures
estimate_parasitics -placement
source $project_dir/flow/report_place.tcl
