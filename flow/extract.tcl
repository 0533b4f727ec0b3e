# Fluke-RX parasitics of a routed stage, written as SPEF
# Run alone with FROM (stage name) and SPEF (output file). The extractor
# rewrites the database's wires in the order it walks them, with diagonal
# jumps onto pins that the detailed router cannot read again, so it runs in a
# session of its own that writes no database.
source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_db $build_dir/$::env(FROM).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
