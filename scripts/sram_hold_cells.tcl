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

# Delay cells and buffers between each SRAM input and the logic that drives it.
# The resizer names its hold buffers hold*, whatever their master.
set total_delay 0
set total_hold 0
set total_other 0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set inputs 0
  set delay_cells 0
  set hold_buffers 0
  set other_buffers 0
  set longest 0
  set longest_pin ""
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || $pin in {A_CLK A_BIST_CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr inputs
    set chain 0
    set driver [driver_of $net]
    while {$driver ne "NULL"} {
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_dlygate* $master]} {
        incr delay_cells
      } elseif {[string match sg13g2_buf* $master] && [string match hold* [$cell getName]]} {
        incr hold_buffers
      } elseif {[string match sg13g2_buf* $master]} {
        incr other_buffers
      } else {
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
  puts [format "%-48s %3d inputs  %4d delay cells  %4d hold buffers  %4d other buffers  longest %d (%s)" \
    [$inst getName] $inputs $delay_cells $hold_buffers $other_buffers $longest $longest_pin]
  incr total_delay $delay_cells
  incr total_hold $hold_buffers
  incr total_other $other_buffers
}
if {!$macros} {
  puts "FAIL no SRAM in $odb"
  exit 1
}
puts [format "PASS SRAM inputs of %d macros: %d delay cells and %d hold buffers in total, %d other buffers" \
  $macros $total_delay $total_hold $total_other]
