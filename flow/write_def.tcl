# Placed DEF for the picture
source [file join [file dirname [info script]] setup.tcl]
read_views
read_db $build_dir/place.odb
write_def $build_dir/place.def
