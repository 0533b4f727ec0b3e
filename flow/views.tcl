# Fluke-RX hand-off views from the final database: netlists, LEF, SDC and GDS, and the extracted parasitics
source [file join [file dirname [info script]] setup.tcl]

set views_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $views_dir $work_dir

read_views
read_db $build_dir/final.odb
set block [ord::get_db_block]

# Physical-only masters
# Fillers, decaps and antenna diodes in the core, fillers and corners in the
# pad ring, and the bond pads. None of them has a Liberty function.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP.*|PAD_SPACER|COVER.*)$} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $physical [[$inst getMaster] getName]] >= 0} { incr physical_count }
}
puts "instances [llength [$block getInsts]], physical-only $physical_count"

# Netlists
write_verilog $views_dir/fluke_rx_physical.v
write_verilog -remove_cells $physical $views_dir/fluke_rx.v

# Abstract
# Nothing is routed over a packaged die, so every layer that the layout uses is
# blocked whole and only the bond pads stay open.
write_abstract_lef -bloat_occupied_layers $views_dir/fluke_rx.lef

# SDC of each mode as signed off
# The common file is put in place of the line that sources it. Sign-off times
# the built tree, so the clocks are propagated here too.
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set common [read_text $project_dir/constraints/fluke_rx_common.sdc]
set source_line {source [file join [file dirname [info script]] fluke_rx_common.sdc]}
foreach mode {func shift} {
  set text [read_text $project_dir/constraints/fluke_rx_$mode.sdc]
  set found [regexp -all -- "***=$source_line" $text]
  if {$found != 1} {
    error "constraints/fluke_rx_$mode.sdc sources the common file $found times, not once"
  }
  set text [string map [list $source_line [string trimright $common]] $text]
  set channel [open $views_dir/fluke_rx_$mode.sdc w]
  puts $channel "# Written by flow/views.tcl from constraints/fluke_rx_$mode.sdc and fluke_rx_common.sdc"
  puts $channel [string trimright $text]
  puts $channel "\n# Clock tree\nset_propagated_clock \[all_clocks\]"
  close $channel
}

# Constraints for the timing models
# write_timing_model adds the driving cell's delay to every arc of the model,
# so the model is written from the functional SDC without the board's driver.
set kept {}
set removed 0
foreach line [split [read_text $views_dir/fluke_rx_func.sdc] "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr removed
    continue
  }
  lappend kept $line
}
if {$removed != 1} {
  error "the functional SDC has $removed set_driving_cell lines, not one"
}
set channel [open $work_dir/fluke_rx_func_model.sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel

# GDS with pad ring, seal ring and fill, as make gds streamed it
file delete $views_dir/fluke_rx.gds
if {[catch {file link -hard $views_dir/fluke_rx.gds $build_dir/fluke_rx.gds}]} {
  file copy $build_dir/fluke_rx.gds $views_dir/fluke_rx.gds
}

# Parasitics
# Extracted as in the flow, with every cell in place. flow/views_spef.py then
# takes the antenna diodes out of it. Nothing is written back to the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/fluke_rx_extracted.spef
