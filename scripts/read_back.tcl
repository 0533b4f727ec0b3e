# Usage: [VIEWS=dir] NETLIST=fluke_rx.v|fluke_rx_physical.v openroad -exit -no_init scripts/read_back.tcl
source [file join [file dirname [info script]] .. flow setup.tcl]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/views"}]
set netlist $::env(NETLIST)

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

# Kit views, the chip's abstract and the netlist
read_lefs
if {[catch {read_lef $views/fluke_rx.lef} message]} {
  puts "FAIL read_lef $views/fluke_rx.lef: $message"
  exit 1
}
if {[catch {read_verilog $views/$netlist} message]} {
  puts "FAIL read_verilog $views/$netlist: $message"
  exit 1
}
if {[catch {link_design fluke_rx} message]} {
  puts "FAIL link_design fluke_rx from $netlist: $message"
  exit 1
}
set block [ord::get_db_block]

# The abstract
set chip [[ord::get_db] findMaster fluke_rx]
if {$chip eq "NULL"} {
  puts "FAIL $views/fluke_rx.lef has no macro fluke_rx"
  exit 1
}
if {[$chip getType] ne "BLOCK"} {
  fault "the abstract is of class [$chip getType], not BLOCK"
}
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$chip getWidth] / double($microns)}]
set height [expr {[$chip getHeight] / double($microns)}]

# Signal pins of the abstract against the netlist's ports
set lef_pins {}
set supply_pins {}
foreach mterm [$chip getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
    continue
  }
  if {![llength [$mterm getMPins]]} {
    fault "abstract pin [$mterm getName] has no shape"
  }
  dict set lef_pins [$mterm getName] [$mterm getIoType]
}
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
dict for {name direction} $ports {
  if {![dict exists $lef_pins $name]} {
    fault "port $name of the netlist has no pin in the abstract"
  } elseif {[dict get $lef_pins $name] ne $direction} {
    fault "port $name is $direction in the netlist and [dict get $lef_pins $name] in the abstract"
  }
}
dict for {name direction} $lef_pins {
  if {![dict exists $ports $name]} {
    fault "abstract pin $name is not a port of the netlist"
  }
}

# Cells of the netlist
set physical 0
set macros 0
set pads 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP.*|PAD_SPACER|COVER.*)$} $type]} {
    incr physical
  } elseif {$type eq "BLOCK"} {
    incr macros
  } elseif {[string match PAD* $type]} {
    incr pads
  }
}
set with_physical [string match *physical* $netlist]
if {$with_physical && !$physical} {
  fault "$netlist has no physical-only cells"
}
if {!$with_physical && $physical} {
  fault "$netlist has $physical physical-only cells"
}
if {$macros != 7} {
  fault "$netlist has $macros SRAMs, not 7"
}
if {$pads != 69} {
  fault "$netlist has $pads pad cells, not 69"
}

puts [format "abstract %.2f x %.2f um, %d signal pins, supply pins: %s" $width $height \
  [dict size $lef_pins] [join $supply_pins " "]]
puts [format "%s: %d instances, %d physical-only, %d SRAMs, %d pads, %d ports" $netlist \
  [llength [$block getInsts]] $physical $macros $pads [dict size $ports]]
if {[llength $faults]} {
  puts "FAIL read-back of fluke_rx.lef and $netlist: [llength $faults] faults"
  exit 1
}
puts "PASS read-back of fluke_rx.lef and $netlist"
