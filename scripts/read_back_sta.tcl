# Usage: [VIEWS=dir] CORNER=slow|typ|fast MODE=func|shift sta -no_init -exit scripts/read_back_sta.tcl
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$project_dir/build/fluke_rx/views"}]
set corner $::env(CORNER)
set mode $::env(MODE)

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

# Runs a command and takes any warning or error that it prints for a fault
proc quiet {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    puts "FAIL $what: $message"
    exit 1
  }
  foreach line [split $output "\n"] {
    if {[regexp {^(Warning|Error)} $line]} { fault "$what: $line" }
  }
}

# Kit libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
lassign [dict get {
  slow {slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner] conditions cells pads sram_conditions
read_liberty $platform/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach master $srams {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_conditions.lib
}

# Netlist
quiet "read_verilog fluke_rx.v" { read_verilog $views/fluke_rx.v }
quiet "link_design fluke_rx" { link_design fluke_rx }

# Timing model of the chip
set model fluke_rx_$conditions
quiet "read_liberty $model.lib" { read_liberty $views/$model.lib }
set cell [get_lib_cells -quiet $model/fluke_rx]
if {![llength $cell]} {
  puts "FAIL $model.lib has no cell fluke_rx"
  exit 1
}

# The model lists the supply nets as plain pins, and each bus once whole
set supplies {VDD VSS IOVDD IOVSS}
set model_pins {}
foreach pin [get_lib_pins -quiet $model/fluke_rx/*] {
  dict set model_pins [get_name $pin] [get_property $pin direction]
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}
dict for {name direction} $ports {
  if {![dict exists $model_pins $name]} {
    fault "port $name has no pin in $model.lib"
  } elseif {[dict get $model_pins $name] ne $direction} {
    fault "port $name is $direction in the netlist and [dict get $model_pins $name] in $model.lib"
  }
}
dict for {name direction} $model_pins {
  if {[dict exists $ports $name] || $name in $supplies} continue
  if {[llength [dict filter $ports key "$name\\\[*"]]} continue
  fault "pin $name of $model.lib is not a port of the netlist"
}

# Ports that the model times
set arcs [join [get_timing_edges -of_objects $cell]]
if {![llength $arcs]} {
  fault "$model.lib has no timing arc"
}
set timed {}
foreach arc $arcs {
  dict set timed [get_name [$arc to]] 1
}
set untimed {}
foreach name [lsort -dictionary [dict keys $ports]] {
  if {![dict exists $timed $name]} { lappend untimed $name }
}
puts "$model.lib: [llength $arcs] arc sets, ports without an arc: [join $untimed]"

# Constraints, then parasitics
# A load that the SDC sets after the SPEF is read is timed without the
# parasitics, so the SDC comes first.
quiet "read_sdc fluke_rx_$mode.sdc" { read_sdc $views/fluke_rx_$mode.sdc }
quiet "read_spef fluke_rx_$corner.spef" { read_spef $views/fluke_rx_$corner.spef }

# Every driven net annotated
# Two kinds of driver carry no parasitics and are counted apart: an output
# that drives nothing (the tree's dummy loads), and a port net, on which the
# pad pin and its bond pad abut with no wire between them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts [join [regexp -all -inline -line {^Found .*$} $annotation] "\n"]
set counts {}
foreach kind {unannotated "partially unannotated"} {
  if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
    fault "report_parasitic_annotation gives no count of $kind drivers"
    set count -1
  }
  dict set counts $kind $count
}
if {[dict get $counts "partially unannotated"] > 0} {
  puts $annotation
  fault "[dict get $counts {partially unannotated}] partially unannotated drivers in fluke_rx_$corner.spef"
}

proc driver_kind {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { return unknown }
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL"} { return unloaded }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  set loads 0
  foreach other $pins {
    if {[get_property $other direction] eq "input"} { incr loads }
  }
  foreach port $ports {
    if {[get_property $port direction] eq "output"} { incr loads }
  }
  if {!$loads} { return unloaded }
  if {[llength $ports] == 1 && [llength $pins] == 1 && [string match */pad [get_full_name $pins]]
      && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pins] ref_name]]} {
    return port
  }
  return other
}

set kinds {unloaded 0 port 0 other 0 unknown 0}
set listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ partially} $line]} break
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr listed
  set kind [driver_kind $name]
  dict incr kinds $kind
  if {$kind in {other unknown}} { fault "unannotated driver $name ($kind)" }
}
if {$listed != [dict get $counts unannotated]} {
  fault "report_parasitic_annotation counts [dict get $counts unannotated] unannotated drivers and lists $listed"
}
puts [format "unannotated drivers: %d, of which %d drive nothing, %d are port nets without wire, %d others" \
  $listed [dict get $kinds unloaded] [dict get $kinds port] [expr {[dict get $kinds other] + [dict get $kinds unknown]}]]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "%s %s: setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner $setup $hold]
if {[llength $faults]} {
  puts "FAIL read-back of $model.lib, fluke_rx_$mode.sdc and fluke_rx_$corner.spef: [llength $faults] faults"
  exit 1
}
puts "PASS read-back of $model.lib, fluke_rx_$mode.sdc and fluke_rx_$corner.spef"
