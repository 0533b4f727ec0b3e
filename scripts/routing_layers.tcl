# Usage: [DB=final.odb] openroad -exit -no_init scripts/routing_layers.tcl
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set odb [expr {[info exists ::env(DB)] ? $::env(DB) : "$project_dir/build/fluke_rx/final.odb"}]

set failures 0
proc result {ok text} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} { incr failures }
}

if {![file readable $odb]} {
  result 0 "cannot read $odb"
  exit 1
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $odb} message] || [$db getChip] eq "NULL"} {
  result 0 "cannot read a chip from $odb: $message"
  exit 1
}
set block [[$db getChip] getBlock]
set tech [$db getTech]

# Signals on Metal1 to Metal5, supplies and pads above
set top_signal [$tech findLayer Metal5]
if {$top_signal eq "NULL"} {
  result 0 "no Metal5 in the technology of $odb"
  exit 1
}
set top_level [$top_signal getRoutingLevel]
proc above {layer} {
  global top_level
  return [expr {[$layer getRoutingLevel] > $top_level}]
}
proc via_above {via} {
  return [expr {[above [$via getTopLayer]]}]
}
proc cut_layer {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} { return [$layer getName] }
  }
  return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

# Supply nets
# Their special wiring (rings, straps, the TopMetal grid and pad connections)
# is exempt, so no net other than the four supplies may be one.
set supplies {}
set other_supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
    if {[$net getName] ni {VDD VSS IOVDD IOVSS}} { lappend other_supplies [$net getName] }
  }
}
result [expr {![llength $other_supplies]}] "supply nets [lsort $supplies], [llength $other_supplies] other [lsort $other_supplies]"

proc pad_master {master} {
  return [expr {[string match PAD* [$master getType]] || [string match bondpad* [$master getName]]}]
}

# Routed wires and vias of every signal and clock net
# A port net needs no wire, as its bond pad stands on the pad cell's pin.
set decoder [odb::dbWireDecoder]
set routed 0
set abutted 0
set unrouted {}
set offenders {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  set high {}
  if {$wire eq "NULL"} {
    set pads_only [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {![pad_master [[$iterm getInst] getMaster]]} { set pads_only 0 }
    }
    if {$pads_only} {
      incr abutted
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getSWires]]} {
      lappend unrouted [$net getName]
    }
  } else {
    incr routed
    $decoder begin $wire
    set layer NULL
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set last ""
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $point ne $last} {
          dict incr segments [$layer getName]
          if {[above $layer]} { lappend high "[$layer getName] wire" }
        }
        set last $point
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        dict incr vias [cut_layer $via]
        if {[via_above $via]} { lappend high "[cut_layer $via] via" }
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        dict incr patches [[$decoder getLayer] getName]
        if {[above [$decoder getLayer]]} { lappend high "[[$decoder getLayer] getName] patch" }
      }
    }
  }

  # Special wiring on a signal net is held to the same layers
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        dict incr special_vias [cut_layer $via]
        if {[via_above $via]} { lappend high "[cut_layer $via] special via" }
      } else {
        dict incr special_wires [[$box getTechLayer] getName]
        if {[above [$box getTechLayer]]} { lappend high "[[$box getTechLayer] getName] special wire" }
      }
    }
  }
  if {[llength $high]} {
    dict set offenders [$net getName] [lsort -unique $high]
  }
}

# Counts by layer, in stack order
puts [format "%-10s %10s %10s %8s %8s %8s" layer segments vias patches special "sp. vias"]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set row {}
  foreach table {segments vias patches special_wires special_vias} {
    lappend row [expr {[info exists $table] && [dict exists [set $table] $name] ? [dict get [set $table] $name] : 0}]
  }
  if {[tcl::mathop::+ {*}$row] || [$layer getType] eq "ROUTING"} {
    puts [format "%-10s %10d %10d %8d %8d %8d" $name {*}$row]
  }
}

result [expr {$routed > 0}] "routed signal and clock nets: $routed, port nets from bond pad to pad cell: $abutted"
result [expr {![llength $unrouted]}] "nets of two or more pins without a wire: [llength $unrouted] [lrange $unrouted 0 4]"
dict for {name shapes} $offenders {
  puts "     [string map {\\ {}} $name]: [join $shapes {, }]"
}
result [expr {![dict size $offenders]}] "signal and clock nets with wires or vias above Metal5: [dict size $offenders]"

# Signal port pins above Metal5 must be bond pads
set bond_pads {}
foreach inst [$block getInsts] {
  if {[string match bondpad* [[$inst getMaster] getName]]} { lappend bond_pads [$inst getBBox] }
}
set pad_pins 0
set loose_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || ([$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND})} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq "NULL" || ![above [$box getTechLayer]]} continue
      set inside 0
      foreach pad $bond_pads {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
          set inside 1
          break
        }
      }
      if {$inside} { incr pad_pins } else { lappend loose_pins "[$bterm getName] on [[$box getTechLayer] getName]" }
    }
  }
}
result [expr {![llength $loose_pins]}] "signal port pin shapes above Metal5: $pad_pins on bond pads, [llength $loose_pins] elsewhere [lrange $loose_pins 0 4]"

# Cell geometry above Metal5 only in pad cells and bond pads
set pad_masters {}
set core_masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set high 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [above [$box getTechLayer]]} { set high 1 }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [above [$box getTechLayer]]} { set high 1 }
  }
  if {!$high} continue
  if {[pad_master $master]} {
    lappend pad_masters [$master getName]
  } else {
    lappend core_masters [$master getName]
  }
}
puts "     pad masters with shapes above Metal5: [lsort $pad_masters]"
result [expr {![llength $core_masters]}] "other masters with shapes above Metal5: [llength $core_masters] [lsort $core_masters]"

if {$failures} {
  puts "FAIL routing layers of $odb: $failures checks failed"
  exit 1
}
puts "PASS routing layers of $odb: signal and clock wiring on Metal1 to Metal5"
