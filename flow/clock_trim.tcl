# Fluke-RX clock skew trim on the routed database
# Sourced by eco.tcl for a round with ROUND=clock, after the extracted
# parasitics are read; the round then places and routes what this changes.
#
# Skew is measured as doc/floorplan.rst defines it and as
# scripts/clock_insertion.tcl checks it on the final database: the arrival of
# the sampling edge at each leaf, less the time of its clock's edge, at the slow
# corner, over the leaves that exchange data in the mode.
#
# On release 1.1 the first setup round upsized two registers of the FFT
# multiplier and the placer moved one of them 57 um from the clock-gate clone
# that drives it (gated_clock_1872). Routed again, the clone's net took
# the latest leaf from 3.403 to 3.431 ns and the shift skew to 0.601 ns
# (runs/clock-trim.rst). The clone has no stronger size, so the round takes
# the buffers that drive the earliest leaves down in drive until those leaves
# come within the target of the latest one, and the buffers that drive the
# latest leaves up where one is a buffer. A resized buffer moves every leaf
# below it, so each size is judged on the whole group.

# The specification's limit, and the window the round aims for: the rounds
# after this one route the trunk nets again and move arrivals by a few
# picoseconds
set skew_limit 0.6
set skew_target 0.57
# A buffer is taken down only while its output slew stays below this. Sign-off
# holds every clock pin to 150 ps at the typical corner, and the clock pins of
# the build of 21fdee1 read 1.6 times their typical slew at the slow corner,
# where the round works. With 0.3 ns here the shift round of that build took a
# ring-tree branch buffer from buf_8 to buf_2 (0.278 ns), and a register hung
# on that branch read 171 ps at the typical corner.
set trim_slew_limit 0.225
set trim_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Insertion of a clock pin: latest arrival of its rising edge less the ideal
# time of the clock edge that launched it, in ns, with the clock's name
proc trim_insertion {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {(?:\^|v)max (\S+) (\^|v) } [$path tag] -> clock_name edge]} {
    return {}
  }
  set edge_time [lindex [[sta::find_clock $clock_name] waveform] [expr {$edge eq "v"}]]
  return [list [expr {([$path arrival] - $edge_time) * 1e9}] $clock_name]
}

# Skew groups of a mode: group name and the clocks whose leaves it holds
proc trim_groups {mode} {
  if {$mode eq "func"} {
    return {clk_core {clk_core clk_port} clk_smp clk_smp clk_ring clk_ring}
  }
  return {clk_core clk_core}
}

# Leaf clock pins: registers, latches and the SRAMs' clock pins. The port
# divider's registers are clock nodes in func, ahead of the clock mux, and
# leaves in shift.
proc trim_leaves {mode} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK} {
      set pin [sta::find_pin "[$inst getName]/$name"]
      if {$pin ne "NULL"} { lappend pins $pin }
    }
  }
  set leaves {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {$mode eq "func" && [regexp {u_clk_rst\.divider_} $name]} continue
    if {[info exists seen($name)]} continue
    set seen($name) 1
    lappend leaves $pin
  }
  return $leaves
}

# Arrivals of every leaf by group: dict group -> list of {insertion pin}
proc trim_arrivals {mode leaves} {
  set groups [trim_groups $mode]
  set arrivals {}
  foreach pin $leaves {
    set figure [trim_insertion $pin]
    if {![llength $figure]} continue
    lassign $figure value clock
    dict for {group clocks} $groups {
      if {$clock in $clocks} { dict lappend arrivals $group [list $value $pin] }
    }
  }
  return $arrivals
}

proc trim_span {items} {
  set sorted [lsort -real -index 0 $items]
  return [list [lindex $sorted 0 0] [lindex $sorted end 0]]
}

# Driver of a leaf pin's net: a leaf buffer, or a buffer higher in the tree
# where the tree builder hung a register on a branch net. A clock gate has a
# single size, so behind a gate the buffer that drives the gate's clock input
# is taken, and with it every gate on that buffer's net.
proc trim_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL"} { return $inst }
      foreach driver [$clock getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
          return [$driver getInst]
        }
      }
    }
    return $inst
  }
  return NULL
}

# Earliest and latest insertion of the group's leaves on a buffer's own net,
# and on the nets of the clock gates that it drives
proc trim_load_span {inst group_pins} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$load findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        foreach leaf [$gated getITerms] {
          if {[$leaf isInputSignal]} { lappend loads $leaf }
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  set values {}
  foreach iterm $loads {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || ![dict exists $group_pins $pin]} continue
    set figure [trim_insertion $pin]
    if {[llength $figure]} { lappend values [list [lindex $figure 0] $pin] }
  }
  return [trim_span $values]
}
proc trim_slew {inst} {
  return [get_property [sta::find_pin "[$inst getName]/X"] slew_max]
}

# Tries each size in order on a buffer, and keeps the first with which the
# buffer's leaves lie in [low_limit, high_limit], the group's span stays in
# [early, late] and, where slew_limit is given, the buffer's slew below it.
# With none, the buffer keeps its size. Returns the size kept.
proc trim_resize {inst sizes mode leaves group low_limit high_limit early late slew_limit report} {
  set name [$inst getName]
  set original [[$inst getMaster] getName]
  set group_pins [trim_group_pins $mode $leaves $group]
  foreach size $sizes {
    replace_cell $name $size
    # Arrivals read from the paths are not updated by the edit itself
    sta::find_timing 0
    lassign [trim_load_span $inst $group_pins] low high
    lassign [trim_span [dict get [trim_arrivals $mode $leaves] $group]] new_early new_late
    set slew [trim_slew $inst]
    puts $report [format "      %s as %s: its leaves %.4f-%.4f ns, group %.4f-%.4f ns, slew %.3f ns" \
      $name $size $low $high $new_early $new_late $slew]
    if {$low >= $low_limit && $high <= $high_limit && $new_early >= $early && $new_late <= $late
        && ($slew_limit eq "" || $slew <= $slew_limit)} {
      return $size
    }
  }
  replace_cell $name $original
  sta::find_timing 0
  return $original
}

# The group's leaf pins as a dict, for lookups
proc trim_group_pins {mode leaves group} {
  set pins {}
  foreach item [dict get [trim_arrivals $mode $leaves] $group] {
    dict set pins [lindex $item 1] 1
  }
  return $pins
}

# Leaf clock pins below a net, through buffers, inverters and clock gates. A
# clock mux below it is not followed, since in the shift mode the divider and
# out_ready muxes select their own shift clock.
proc trim_tree_pins {net} {
  set pins {}
  if {$net eq "NULL"} { return $pins }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend pins {*}[trim_tree_pins [[$inst findITerm X] getNet]]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      lappend pins {*}[trim_tree_pins [[$inst findITerm Y] getNet]]
    } elseif {[string match sg13g2_slgcp* $master]} {
      if {$pin eq "CLK"} { lappend pins {*}[trim_tree_pins [[$inst findITerm GCLK] getNet]] }
    } elseif {![regexp {^sg13g2_(mux2|antenna)} $master]} {
      set sta_pin [sta::find_pin "[$inst getName]/$pin"]
      if {$sta_pin ne "NULL"} { lappend pins $sta_pin }
    }
  }
  return $pins
}

proc trim_pins_span {pins} {
  set values {}
  foreach pin $pins {
    set figure [trim_insertion $pin]
    if {[llength $figure]} { lappend values [list [lindex $figure 0] $pin] }
  }
  return [trim_span $values]
}

proc trim_group_span {mode leaves} {
  sta::find_timing 0
  return [trim_span [dict get [trim_arrivals $mode $leaves] clk_core]]
}

# Test clock mux branches in the shift mode
# The sample, ring and port trees reach the shift clock through their muxes'
# shift inputs (A1), which the tree stage balanced on mean latency at
# placement. On the routed layout of 0278d81 the ring tree's earliest leaves
# came 0.67 ns before the latest core leaf. A buffer added on a mux's A1 pin,
# or the pin moved up the chain of balance buffers that feeds it, delays or
# advances that whole tree in the shift mode alone, since the functional mode
# selects A0. A step is kept only where it lowers the group's skew without
# raising its latest leaf.
set trim_mux_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
proc trim_mux_branches {mode leaves report} {
  global trim_mux_cells
  set block [ord::get_db_block]
  set trees {}
  foreach mux {u_port_mux u_smp_mux u_ring_mux} {
    set inst [$block findInst u_core.u_clk_rst.$mux.u_mux]
    if {$inst eq "NULL"} {
      puts $report "    $mux: no mux instance, skipped"
      continue
    }
    dict set trees $mux [list $inst [trim_tree_pins [[$inst findITerm X] getNet]]]
  }
  set edits 0
  for {set step 0} {$step < 6} {incr step} {
    lassign [trim_group_span $mode $leaves] early late
    set skew [expr {$late - $early}]
    set spans {}
    dict for {mux entry} $trees {
      dict set spans $mux [trim_pins_span [lindex $entry 1]]
      puts $report [format "    %s tree: %d leaves %.4f-%.4f ns, group %.4f-%.4f ns" $mux \
        [llength [lindex $entry 1]] {*}[dict get $spans $mux] $early $late]
    }

    # The tree that holds the group's earliest leaf gets a buffer on its
    # shift input, of the size that gives the lowest skew and, among equal
    # ones, lifts the tree the most while it stays 0.03 ns below the latest
    # leaf
    set chosen ""
    dict for {mux span} $spans {
      lassign $span low high
      if {$low <= $early + 0.005 && $high < $late - 0.03} { set chosen $mux }
    }
    if {$chosen ne ""} {
      lassign [dict get $trees $chosen] inst tree
      set shift_pin [$inst findITerm A1]
      set source [$shift_pin getNet]
      set sta_pin [sta::find_pin [$inst getName]/A1]
      set buffer [insert_buffer -buffer_cell [lindex $trim_mux_cells 0] -net [get_nets -of_objects $sta_pin] \
        -load_pins $sta_pin -buffer_name clk_shift_balance -net_name clk_shift_balance_net]
      set added [$block findInst [get_full_name $buffer]]
      $added setLocation {*}[$inst getLocation]
      $added setPlacementStatus PLACED
      set best ""
      set best_skew $skew
      set best_low 0.0
      foreach size $trim_mux_cells {
        replace_cell [$added getName] $size
        lassign [trim_group_span $mode $leaves] new_early new_late
        lassign [trim_pins_span $tree] low high
        set new_skew [expr {$new_late - $new_early}]
        puts $report [format "      %s on %s/A1: tree %.4f-%.4f ns, group %.4f-%.4f ns" $size $chosen $low $high $new_early $new_late]
        if {$new_late > $late || $high >= $late - 0.03 || $new_skew >= $skew - 0.005} continue
        if {$best eq "" || $new_skew < $best_skew - 0.005 || ($new_skew < $best_skew + 0.005 && $low > $best_low)} {
          set best $size
          set best_skew $new_skew
          set best_low $low
        }
      }
      if {$best eq ""} {
        set added_net [[$added findITerm X] getNet]
        $shift_pin disconnect
        $shift_pin connect $source
        odb::dbInst_destroy $added
        odb::dbNet_destroy $added_net
        sta::find_timing 0
        puts $report "    $chosen: no buffer on the shift input lowers the skew"
        break
      }
      replace_cell [$added getName] $best
      puts $report [format "    %s: %s added on the shift input, skew %.4f ns" $chosen $best $best_skew]
      incr edits
      continue
    }

    # The tree that holds the latest leaf has its shift input moved one
    # balance buffer up its chain
    dict for {mux span} $spans {
      lassign $span low high
      if {$high >= $late - 0.005 && $low > $early + 0.02} { set chosen $mux }
    }
    if {$chosen eq ""} break
    lassign [dict get $trees $chosen] inst tree
    set shift_pin [$inst findITerm A1]
    set driver NULL
    foreach iterm [[$shift_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![regexp {^clk_(core|shift)_balance} [[$driver getInst] getName]]} {
      puts $report "    $chosen: no balance buffer ahead of the shift input"
      break
    }
    set source [$shift_pin getNet]
    set upstream [[[$driver getInst] findITerm A] getNet]
    $shift_pin disconnect
    $shift_pin connect $upstream
    lassign [trim_group_span $mode $leaves] new_early new_late
    puts $report [format "      %s/A1 on %s: group %.4f-%.4f ns" $chosen [$upstream getName] $new_early $new_late]
    if {$new_late - $new_early < $skew - 0.005 && $new_late <= $late} {
      puts $report "    $chosen: shift input moved ahead of [[$driver getInst] getName]"
      set loads 0
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads == 0} {
        # A balance buffer left without a load goes
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $source
        sta::find_timing 0
      }
      incr edits
      continue
    }
    $shift_pin disconnect
    $shift_pin connect $source
    sta::find_timing 0
    puts $report "    $chosen: moving the shift input does not lower the skew"
    break
  }
  return $edits
}

proc trim_clock_skew {mode report} {
  global skew_limit skew_target trim_slew_limit trim_buffers
  set leaves [trim_leaves $mode]
  set arrivals [trim_arrivals $mode $leaves]
  puts $report [format "clock skew trim in %s, target %.3f ns, limit %.3f ns" $mode $skew_target $skew_limit]
  set edits 0
  if {$mode eq "shift"} {
    incr edits [trim_mux_branches $mode $leaves $report]
    set arrivals [trim_arrivals $mode $leaves]
  }
  dict for {group items} $arrivals {
    lassign [trim_span $items] early late
    puts $report [format "  %-8s %5d leaves  early %.4f  late %.4f  skew %.4f ns (before)" \
      $group [llength $items] $early $late [expr {$late - $early}]]
    if {$late - $early <= $skew_target} continue

    # Earliest leaves: their buffers down in drive, the strongest size that
    # brings every load of the buffer to the floor without making it the latest
    set floor [expr {$late - $skew_target}]
    set drivers {}
    foreach item $items {
      lassign $item value pin
      if {$value >= $floor} continue
      set driver [trim_driver $pin]
      if {$driver ne "NULL"} { dict set drivers [$driver getName] $driver }
    }
    dict for {name driver} $drivers {
      set master [[$driver getMaster] getName]
      set index [lsearch $trim_buffers $master]
      if {$index <= 0} {
        puts $report "    early leaves behind $name ($master): no weaker buffer, kept"
        continue
      }
      set sizes [lreverse [lrange $trim_buffers 0 [expr {$index - 1}]]]
      set kept [trim_resize $driver $sizes $mode $leaves $group $floor [expr {$late - 0.005}] \
        $early $late $trim_slew_limit $report]
      puts $report "    early leaves behind $name: $master -> $kept"
      if {$kept ne $master} { incr edits }
    }

    # Latest leaves: their buffers up in drive, where they are buffers
    lassign [trim_span [dict get [trim_arrivals $mode $leaves] $group]] early late
    set ceiling [expr {$early + $skew_target}]
    set drivers {}
    foreach item [dict get [trim_arrivals $mode $leaves] $group] {
      lassign $item value pin
      if {$value <= $ceiling} continue
      set driver [trim_driver $pin]
      if {$driver ne "NULL"} { dict set drivers [$driver getName] $driver }
    }
    dict for {name driver} $drivers {
      set master [[$driver getMaster] getName]
      set index [lsearch $trim_buffers $master]
      if {$index < 0 || $index == [llength $trim_buffers] - 1} {
        puts $report "    late leaves behind $name ($master): no stronger buffer, kept"
        continue
      }
      set kept [trim_resize $driver [lrange $trim_buffers [expr {$index + 1}] end] $mode $leaves $group \
        [expr {$early + 0.005}] $ceiling $early $late "" $report]
      puts $report "    late leaves behind $name: $master -> $kept"
      if {$kept ne $master} { incr edits }
    }
  }
  # The resizes can leave a muxed tree holding the earliest leaf again
  if {$mode eq "shift"} {
    incr edits [trim_mux_branches $mode $leaves $report]
  }
  dict for {group items} [trim_arrivals $mode $leaves] {
    lassign [trim_span $items] early late
    puts $report [format "  %-8s %5d leaves  early %.4f  late %.4f  skew %.4f ns (after, on the wires as extracted)" \
      $group [llength $items] $early $late [expr {$late - $early}]]
  }
  puts $report "clock buffers resized: $edits"
  flush $report
  return $edits
}
