# Fluke-RX final views: database, netlist, DEF and the GDS stream
source [file join [file dirname [info script]] setup.tcl]
source $project_dir/flow/scan_chains.tcl

read_views
read_db $build_dir/eco.odb

# Chains as routed
report_chains $build_dir/final_chains.rpt

# Nets named like an instance
# A SPEF reader takes a node of such a net for a pin of the instance, and the
# net is then left without parasitics, so these nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

write_db $build_dir/final.odb
write_verilog $build_dir/fluke_rx.v
write_def $build_dir/fluke_rx.def

# KLayout technology
# KLayout takes the LEF paths of a .lyt relative to the DEF's folder and drops
# the vias without an error when they miss, so the file is written beside the DEF.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lefs $sram_dir/lef/$master.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $build_dir/fluke_rx.lyt \
  --lef-files {*}$lefs --reference-dir $build_dir --map-files $platform_dir/sg13g2.map

# GDS stream
# Cell layouts come from the kit, the bond pad from the platform that made its
# LEF. The SRAM views carry empty bit-cell placeholders, which are allowed.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set layouts [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_io/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds]
foreach master $sram_masters {
  lappend layouts $sram_dir/gds/$master.gds
}
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=fluke_rx -rd in_def=$build_dir/fluke_rx.def \
  -rd in_files=[join $layouts] -rd seal_file= -rd layer_map= \
  -rd out_file=$build_dir/fluke_rx_unfilled.gds -rd tech_file=$build_dir/fluke_rx.lyt \
  -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
