# Fluke-RX pad ring: 69 pads on the edges of the architecture's table
source [file join [file dirname [info script]] setup.tcl]

read_views
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# Pads by query
# A signal pad is the pad cell on its port's net, a supply pad is taken by master.
proc pad_of_port {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} { return [[$iterm getInst] getName] }
  }
  error "no pad cell on port $port"
}

set supply_pads {}
foreach {kind master} {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  dict set supply_pads $kind [lsort -dictionary $names]
}

# Supply pads are interchangeable, so each edge takes one whose name carries
# the edge's letter where there is one (u_pad_vdd_w on the west).
proc edge_pads {edge order} {
  upvar #0 supply_pads supply_pads
  set names {}
  foreach item $order {
    if {[dict exists $supply_pads $item]} {
      set pool [dict get $supply_pads $item]
      set index [lsearch -regexp $pool "_[string index $edge 0]\\d*$"]
      if {$index < 0} { set index 0 }
      lappend names [lindex $pool $index]
      dict set supply_pads $item [lreplace $pool $index $index]
    } else {
      lappend names [pad_of_port $item]
    }
  }
  return $names
}

# Edge orders
# South and north run west to east, west and east run south to north. clk_core is
# the first pad after the south-west corner, clk_smp sits among its sample pads,
# clk_out in the middle of the output bytes, and the ring pads toward the north-east.
set south [edge_pads south {
  clk_core iovss smp_iq[0] smp_iq[1] smp_iq[2] smp_iq[3] smp_iq[4] smp_iq[5] smp_iq[6]
  vdd vss smp_iq[7] smp_iq[8] smp_iq[9] smp_iq[10] smp_iq[11] smp_iq[12] smp_iq[13] iovdd
}]
set west [edge_pads west {
  iovdd smp_iq[14] smp_iq[15] smp_iq[16] smp_iq[17] smp_iq[18] vdd smp_iq[19] smp_iq[20]
  smp_iq[21] smp_iq[22] smp_iq[23] clk_smp vss smp_ch[0] smp_ch[1] smp_ch[2] smp_valid iovss
}]
set east [edge_pads east {
  iovss vdd vss out_ready out_last out_valid out_data[0] out_data[1] out_data[2] out_data[3]
  clk_out out_data[4] out_data[5] out_data[6] out_data[7] vdd vss iovdd
}]
set north [edge_pads north {
  vdd vss scan_en test_mode rst_n iovdd iovss ring_in ring_en clk_ring ring_out vdd vss
}]

dict for {kind left} $supply_pads {
  if {[llength $left]} { error "supply pads left without an edge: $left" }
}

# Pad rows
set io_offset [expr {70.0 + 70.0}]
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

place_pads -row IO_SOUTH $south
place_pads -row IO_WEST $west
place_pads -row IO_EAST $east
place_pads -row IO_NORTH $north

# Corners and fillers
# A filler stands between every two pads, since some supply pads break the
# kit's rules where they abut another pad.
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

# Ring supplies
# The pads, corners and fillers join the supply nets before abutment, so that
# the abutted ring is VDD, VSS, IOVDD and IOVSS themselves and the core ring can
# reach the core supply pads. Core cells join later, in the grid stage, because
# scan_replace crashes on flops whose supply pins are connected.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# Bond pads
place_bondpad -bond bondpad_70x70 [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] -offset {5.0 -70.0}
remove_io_rows

write_db $build_dir/pads.odb
