# Fluke-RX timing model of the chip at one corner
# Run alone with CORNER (slow, typ or fast) set, after flow/views.tcl.
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
set views_dir $build_dir/views
set conditions [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

# One corner per session
# With two corners loaded the model of the fast corner takes the slow corner's
# clock-to-output delays.
if {$corner eq "typ"} {
  read_lefs
  read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
  }
} else {
  read_corner_views $corner
}
read_db $build_dir/final.odb

# Functional mode without the board's driver, then the layout's parasitics as
# sign-off reads them at this corner, from the extraction that names every
# cell of the database
read_sdc $build_dir/views_work/fluke_rx_func_model.sdc
source $project_dir/flow/signoff_timing.tcl
if {$corner eq "typ"} {
  read_spef $build_dir/views_work/fluke_rx_extracted.spef
} else {
  read_signoff_spef $build_dir/views_work/fluke_rx_extracted.spef $corner \
    $build_dir/views_work/fluke_rx_extracted_$corner.spef
}

# Forwarded clock
# With clk_out a clock on its own output pin, the model times that pin against
# itself, which no reader accepts. Without it the pin gets its clock-to-output
# from clk_core. The output port's data are launched by clk_port, a clock that
# starts inside the chip, and so get no arc either way.
delete_generated_clock [get_clocks clk_out]

write_timing_model -library_name fluke_rx_$conditions -cell_name fluke_rx \
  $views_dir/fluke_rx_$conditions.lib
