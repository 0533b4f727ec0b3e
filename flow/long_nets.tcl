# Fluke-RX ECO: strong drivers for long wires on the routed layout
# Sourced by eco.tcl. The resizer cannot buffer a net once extracted
# parasitics are loaded (RSZ-0075, and EST-0027 for the nets that it makes), so
# the wires that the placer stretched across an SRAM keep the single-strength
# cell that drives them. In closure trial 2 an xor2_1 of the FFT multiplier
# drove 91 fF over the FFT memory to the product register (0.99 ns of the
# 0.598 ns miss), an o21ai_1 drove 172 fF across a burst buffer (slew
# 2.567 ns against 2.507 ns), a fanout buf_1 drove 356 fF over 1.1 mm, and an
# SRAM's A_DOUT pin drove 66 fF to a buffer 185 um away (limit 64 fF). Sizes
# of these cells do not exist (xor2_1, o21ai_1, the SRAM), so each such net
# gets a buffer at its driver, which then drives the wire; a weak buffer is
# sized up instead. The buffers that repair_design adds in an ECO session are
# sized without a wire (EST-0027): on the trial layout a fanout buf_1 that it
# added drove 390 fF once routed, so each is made a buf_4 at once.

# Drivers whose net breaks a slew or capacitance limit, pads excepted: the
# output pads' board load stands under [[timing.macro_pin]] of the sign-off
# configuration.
proc electrical_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || [is_clock_net $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] electrical
    }
  }
  return $drivers
}

proc is_clock_net {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_clock]} { return 1 }
  }
  return 0
}

# Drivers on paths within the setup margin whose stage (cell and wire) takes
# more than stage_limit ns, registers and macros excepted. The twenty worst
# distinct paths to each endpoint are read, not only its worst one: on
# the release build of 3c15911 the third round buffered the worst path to the
# NCO's sum_real[19], and the miss left was the next one to it, through a
# fanout buf_1 at 0.487 ns that no round had read.
proc slow_stage_drivers {margin stage_limit {per_endpoint 20}} {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count $per_endpoint \
      -unique_paths_to_endpoint -slack_max $margin] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"
          && [llength [get_cells -quiet -of_objects $pin]]} {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[expr {$arrival - $previous}] > $stage_limit && [$master isCore] && ![$master isSequential]} {
          dict set drivers [get_full_name $pin] setup
        }
      }
      set previous $arrival
    }
  }
  return $drivers
}

# A buffer below buf_4 is sized up; any other driver gets a buf_4 at its own
# pin, which takes over every load of the net
proc drive_long_nets {drivers report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set inserted 0
  foreach name [lsort [dict keys $drivers]] {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_buf_([12])$} $master]} {
      replace_cell [get_full_name $cell] sg13g2_buf_4
      puts $report "  long net: $name ($master, [dict get $drivers $name]) sized to sg13g2_buf_4"
      incr resized
      continue
    }
    if {[regexp {^sg13g2_buf_(4|8|16)$} $master]} continue
    set net [get_nets -of_objects $pin]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name long_net -net_name long_net_net
    puts $report "  long net: $name ($master, [dict get $drivers $name]) buffered by sg13g2_buf_4"
    incr inserted
  }
  puts $report "long nets: $inserted buffers at drivers, $resized buffers sized up"
  flush $report
}

# Buffers that repair_design added in this session, sized up to sg13g2_buf_4
proc size_new_buffers {before_insts report} {
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before_insts [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_[12]$} $master]} continue
    replace_cell [$inst getName] sg13g2_buf_4
    incr sized
  }
  puts $report "new buffers of repair_design sized up to sg13g2_buf_4: $sized"
  flush $report
}

# Legalization after an edit
# Cells that were placed before the edit and kept their size are locked, so
# that only new and resized cells move. The argument maps each instance name
# to its master before the edit.
proc legalize_new_cells {masters} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
