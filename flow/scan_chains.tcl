# Scan chain queries, shared by the stitching stage and the chain report

# Core-side net of a pad, found from the top port through the pad cell
proc pad_net {port pin} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {[[$iterm getMTerm] getName] eq "pad" && $core_pin ne "NULL"} {
      return [$core_pin getNet]
    }
  }
  error "no pad cell on port $port"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Test-mode clock tree of a clock net: the clock mux that it comes through, or
# the core tree, traced back through buffers and clock gates
proc tree_of {net} {
  global scan_trees
  if {[info exists scan_trees($net)]} { return $scan_trees($net) }
  set tree unknown
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} {
      set tree core
    } elseif {[regexp {u_(smp|ring|port|out)_mux} [$inst getName] -> which]} {
      set tree $which
    } elseif {[string match sg13g2_slgcp* $master]} {
      set tree [tree_of [[$inst findITerm CLK] getNet]]
    } elseif {[string match sg13g2_mux2* $master]} {
      # Clock muxes added with the tree take their shift clock on A1
      set tree [tree_of [[$inst findITerm A1] getNet]]
    } elseif {[is_buffer $inst] || [string match sg13g2_inv* $master]} {
      set tree [tree_of [[$inst findITerm A] getNet]]
    }
  }
  set scan_trees($net) $tree
  return $tree
}

proc flop_tree {inst} {
  return [tree_of [[$inst findITerm CLK] getNet]]
}

# A flop that samples on the falling edge has an inverter at the head of its
# clock net, found through the tree's buffers
proc falls {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return [expr {$driver ne "NULL" && [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]}]
}

# A synchronizer's first stage is the stage1 register of a sync_2ff
proc is_first_stage {inst} {
  return [string match *.stage1\$* [$inst getName]]
}

# Loads of a net on the scan path, looked for through repair buffers
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && $pin eq "SCD"} {
      lappend loads $iterm
    } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
      lappend loads $iterm
    } elseif {[string match scan_out_mux* [$inst getName]] && $pin eq "A1"} {
      lappend loads $iterm
    } elseif {[is_buffer $inst]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

# The pad net that a net reaches through buffers, or NULL
proc source_of {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL"} { return NULL }
  return [$driver getNet]
}

# Walk every chain from its scan_in pad to its out_data pad. Writes a table to
# the report and raises an error on a broken, unbalanced or badly ended chain.
proc report_chains {report_file {chains 4}} {
  set block [ord::get_db_block]
  set scan_enable [pad_net scan_en p2c]
  set test_mode [pad_net test_mode p2c]
  set faults {}
  set seen 0
  set lengths {}
  set report [open $report_file w]
  puts $report [format "%-6s %-14s %-15s %7s %8s  %s" chain from to flops lockups domains]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [pad_net smp_iq\[$chain\] p2c]
    set flops 0
    set lockups 0
    set domains {}
    set last NULL
    set pending_lockup ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend faults "chain $chain: [llength $loads] scan loads on net [$net getName]"
        break
      }
      set iterm [lindex $loads 0]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]

      if {$master eq "sg13g2_dllrq_1"} {
        set pending_lockup [tree_of [[$inst findITerm GATE_N] getNet]]
        set tie [driver_of [[$inst findITerm RESET_B] getNet]]
        if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tiehi"} {
          lappend faults "chain $chain: lockup [$inst getName] has RESET_B not tied high"
        }
        incr lockups
        set net [[$inst findITerm Q] getNet]
        continue
      }

      if {[string match scan_out_mux* [$inst getName]]} {
        if {[source_of [[$inst findITerm S] getNet]] ne $test_mode} {
          lappend faults "chain $chain: [$inst getName] is not selected by test_mode"
        }
        set out [[$inst findITerm X] getNet]
        set pad_found 0
        foreach pad_iterm [$out getITerms] {
          set pad [$pad_iterm getInst]
          if {[[$pad_iterm getMTerm] getName] eq "c2p"} {
            set port [[lindex [[[$pad findITerm pad] getNet] getBTerms] 0] getName]
            set pad_found [expr {$port eq "out_data\[$chain\]"}]
          }
        }
        if {!$pad_found} {
          lappend faults "chain $chain: [$inst getName] does not drive the pad of out_data\[$chain\]"
        }
        break
      }

      # A scan flop
      incr flops
      incr seen
      set tree [flop_tree $inst]
      if {[source_of [[$inst findITerm SCE] getNet]] ne $scan_enable} {
        lappend faults "chain $chain: [$inst getName] SCE is not on scan_en"
      }
      # A rising-edge flop hands on to a falling-edge one through a lockup
      # latch, even inside one tree, while a falling-edge flop needs none after it
      set after_falling [expr {$last ne "NULL" && [falls $last]}]
      set into_falling [expr {$last ne "NULL" && !$after_falling && [falls $inst]}]
      if {![llength $domains]} {
        lappend domains $tree
      } elseif {[lindex $domains end] ne $tree} {
        if {!$after_falling && $pending_lockup ne [lindex $domains end]} {
          lappend faults "chain $chain: [lindex $domains end] to $tree at [$inst getName] without a lockup latch on the earlier tree"
        }
        if {$after_falling && $pending_lockup ne ""} {
          lappend faults "chain $chain: lockup latch after a falling-edge flop before [$inst getName]"
        }
        lappend domains $tree
      } elseif {$into_falling && $pending_lockup ne $tree} {
        lappend faults "chain $chain: falling-edge [$inst getName] without a lockup latch before it"
      } elseif {!$into_falling && $pending_lockup ne ""} {
        lappend faults "chain $chain: lockup latch inside the $tree tree before [$inst getName]"
      }
      set pending_lockup ""
      set last $inst
      set net [[$inst findITerm Q] getNet]
      if {$flops > 100000} {
        lappend faults "chain $chain: loop"
        break
      }
    }

    if {$last ne "NULL" && [is_first_stage $last]} {
      lappend faults "chain $chain ends on synchronizer first stage [$last getName]"
    }
    lappend lengths $flops
    puts $report [format "%-6d %-14s %-15s %7d %8d  %s" $chain smp_iq\[$chain\] out_data\[$chain\] $flops $lockups [join $domains " > "]]
  }

  # Every scan flop on a chain, and the chains balanced within 5%
  set total 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr total }
  }
  if {$seen != $total} {
    lappend faults "$seen of $total scan flops are on the chains"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set imbalance [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  puts $report [format "\nscan flops %d, on chains %d, imbalance %.2f %%" $total $seen $imbalance]
  if {$imbalance > 5.0} {
    lappend faults [format "chains differ by %.2f %% in length" $imbalance]
  }
  foreach fault $faults {
    puts $report "FAULT $fault"
  }
  close $report
  puts [exec cat $report_file]
  if {[llength $faults]} {
    error "[llength $faults] scan chain faults, see $report_file"
  }
}
