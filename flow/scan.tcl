# Fluke-RX scan flops, before the power grid
source [file join [file dirname [info script]] setup.tcl]

load_stage $build_dir/macros.odb

# Every flop becomes its scan twin here, and the chains are stitched by location
# after global placement. The clock gates come from the RTL with their test pins
# on test_mode. scan_replace crashes on this kit once supply pins are connected.
scan_replace

write_db $build_dir/scan.odb
