# Usage: [DB=cts.odb] openroad -exit -no_init scripts/sram_hold_cells.tcl
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set odb [expr {[info exists ::env(DB)] ? $::env(DB) : "$project_dir/build/fluke_rx/final.odb"}]

if {![file readable $odb]} {
  puts "FAIL cannot read $odb"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $odb
set block [[$db getChip] getBlock]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Hold repair comes after the tree, so a database without one has nothing to count
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
    incr clock_buffers
  }
}
if {!$clock_buffers} {
  puts "FAIL no clock tree in $odb, so there is no hold repair to count"
  exit 1
}

# Ports of each SRAM master
# Inputs are sorted by name: A_BIST_* is the BIST port, the other data and
# control inputs the functional port. A_DLY is tied off in the wrapper and has
# no timing arc, so it is counted apart. A_BIST_EN has no arc either and stays
# with the BIST port. Every other input must have its setup and hold arcs in
# the slow Liberty on the clock of its port.
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set port_clocks {functional A_CLK bist A_BIST_CLK delay_line {}}
set port_titles {functional functional bist BIST delay_line A_DLY}

proc port_of {pin} {
  if {$pin in {A_CLK A_BIST_CLK}} { return clock }
  if {$pin eq "A_DLY"} { return delay_line }
  if {[regexp {^A_BIST_(ADDR\[\d+\]|DIN\[\d+\]|BM\[\d+\]|MEN|WEN|REN|EN)$} $pin]} { return bist }
  if {[regexp {^A_(ADDR\[\d+\]|DIN\[\d+\]|BM\[\d+\]|MEN|WEN|REN)$} $pin]} { return functional }
  return ""
}

set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
}
if {![dict size $masters]} {
  puts "FAIL no SRAM in $odb"
  exit 1
}
set unclassified {}
dict for {name master} $masters {
  set liberty $sram_dir/lib/${name}_slow_1p08V_125C.lib
  if {![file readable $liberty] || [catch {read_liberty $liberty}]} {
    puts "FAIL cannot read $liberty"
    exit 1
  }
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL"} {
    puts "FAIL no cell $name in $liberty"
    exit 1
  }
  set related {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] in {setup hold}} {
      dict set related [[$arc_set to] name] [[$arc_set from] name]
    }
  }
  set sizes {}
  set untimed {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set pin [$mterm getName]
    set port [port_of $pin]
    if {$port eq "clock"} continue
    set clock [expr {[dict exists $related $pin] ? [dict get $related $pin] : ""}]
    if {$port eq ""} {
      lappend unclassified "$name/$pin"
    } elseif {[$cell find_liberty_port $pin] eq "NULL"} {
      lappend unclassified "$name/$pin (not in the Liberty)"
    } elseif {$clock eq "" && $pin in {A_DLY A_BIST_EN}} {
      lappend untimed $pin
      dict incr sizes $port
    } elseif {$clock ne [dict get $port_clocks $port]} {
      lappend unclassified "$name/$pin ([dict get $port_titles $port] by name, timed against [expr {$clock eq "" ? "no clock" : $clock}])"
    } else {
      dict incr sizes $port
    }
    set port_by_pin($name/$pin) $port
  }
  set summary {}
  foreach port {functional bist delay_line} {
    lappend summary "[expr {[dict exists $sizes $port] ? [dict get $sizes $port] : 0}] [dict get $port_titles $port]"
  }
  puts "$name: [join $summary {, }]; no timing arc on [expr {[llength $untimed] ? [join $untimed {, }] : {any input}}]"
}
if {[llength $unclassified]} {
  puts "FAIL SRAM inputs in no port: [llength $unclassified] [lrange $unclassified 0 4]"
  exit 1
}

# Delay cells and buffers between each SRAM input and the logic that drives it,
# by port. The resizer names its hold buffers hold*, whatever their master.
# Inputs tied off by the wrapper (A_BM, A_BIST_BM, A_DLY) end at a tie cell
# and are counted as tied.
set ports {functional bist delay_line}
foreach port $ports {
  foreach figure {inputs tied delay hold other} {
    dict set totals $port $figure 0
  }
}
set macros 0
puts [format "%-44s %-10s %6s %6s %6s %6s %6s  %s" macro port inputs tied delay hold other longest]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set master [[$inst getMaster] getName]
  foreach port $ports {
    dict set counts $port {inputs 0 tied 0 delay 0 hold 0 other 0 longest 0 longest_pin -}
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || $pin in {A_CLK A_BIST_CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set port $port_by_pin($master/$pin)
    dict with counts $port {
      incr inputs
      set chain 0
      set driver [driver_of $net]
      while {$driver ne "NULL"} {
        set cell [$driver getInst]
        set cell_master [[$cell getMaster] getName]
        if {[string match sg13g2_dlygate* $cell_master]} {
          incr delay
        } elseif {[string match sg13g2_buf* $cell_master] && [string match hold* [$cell getName]]} {
          incr hold
        } elseif {[string match sg13g2_buf* $cell_master]} {
          incr other
        } else {
          if {[string match sg13g2_tie* $cell_master]} { incr tied }
          break
        }
        incr chain
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver [driver_of [$input getNet]]
      }
      if {$chain > $longest} {
        set longest $chain
        set longest_pin $pin
      }
    }
  }
  foreach port $ports {
    dict with counts $port {
      puts [format "%-44s %-10s %6d %6d %6d %6d %6d  %d (%s)" [string map {\\ {}} [$inst getName]] \
        [dict get $port_titles $port] $inputs $tied $delay $hold $other $longest $longest_pin]
      foreach figure {inputs tied delay hold other} {
        dict set totals $port $figure [expr {[dict get $totals $port $figure] + [set $figure]}]
      }
    }
  }
}

set sums {inputs 0 delay 0 hold 0 other 0}
set by_port {}
foreach port $ports {
  dict with totals $port {
    puts [format "%-44s %-10s %6d %6d %6d %6d %6d" total [dict get $port_titles $port] $inputs $tied $delay $hold $other]
    lappend by_port [format "%s %d inputs, %d delay cells, %d hold buffers, %d other buffers" \
      [dict get $port_titles $port] $inputs $delay $hold $other]
  }
  foreach figure {inputs delay hold other} {
    dict incr sums $figure [dict get $totals $port $figure]
  }
}
puts [format "PASS SRAM inputs of %d macros: %d delay cells and %d hold buffers in total, %d other buffers; %s" \
  $macros [dict get $sums delay] [dict get $sums hold] [dict get $sums other] [join $by_port "; "]]
