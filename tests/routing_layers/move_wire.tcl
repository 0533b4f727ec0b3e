# Moves one routed segment of a signal net to TopMetal1, for the routing layer test
# Usage: DB=in.odb OUT=out.odb openroad -exit -no_init tests/routing_layers/move_wire.tcl
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]
set top_metal [[$db getTech] findLayer TopMetal1]

# Wire of a net as a list of decoded steps, or an empty list for a wire with
# steps that this test does not rebuild (junctions, shorts, extensions, and
# patches, whose corners the Tcl decoder cannot return)
proc decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set step [dict create opcode $opcode]
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        dict set step layer [$decoder getLayer]
        dict set step type [$decoder getWireType]
      } $odb::dbWireDecoder_POINT {
        dict set step point [lrange [$decoder getPoint] 0 1]
        dict set step layer [$decoder getLayer]
      } $odb::dbWireDecoder_TECH_VIA {
        dict set step via [$decoder getTechVia]
      } $odb::dbWireDecoder_VIA {
        dict set step via [$decoder getVia]
      } $odb::dbWireDecoder_ITERM {
        dict set step iterm [$decoder getITerm]
      } $odb::dbWireDecoder_BTERM {
        dict set step bterm [$decoder getBTerm]
      } default {
        return {}
      }
    lappend steps $step
  }
  return $steps
}

# A path of one segment, between two points and nothing else
proc single_segment {steps} {
  set opcodes [lmap step $steps { dict get $step opcode }]
  lappend opcodes $odb::dbWireDecoder_PATH
  set path_code $odb::dbWireDecoder_PATH
  set point_code $odb::dbWireDecoder_POINT
  for {set index 0} {$index + 3 < [llength $opcodes]} {incr index} {
    if {[lrange $opcodes $index [expr {$index + 3}]] eq [list $path_code $point_code $point_code $path_code]
        && [dict get [lindex $steps $index+1] point] ne [dict get [lindex $steps $index+2] point]} {
      return $index
    }
  }
  return -1
}

set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
  set steps [decode [$net getWire]]
  set moved_path [single_segment $steps]
  if {$moved_path >= 0} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  puts "no net found to move"
  exit 1
}

# Same wire again, with that path on TopMetal1
set encoder [odb::dbWireEncoder]
$encoder begin [$chosen getWire]
set index 0
foreach step $steps {
  switch -- [dict get $step opcode] \
    $odb::dbWireDecoder_PATH {
      $encoder newPath [expr {$index == $moved_path ? $top_metal : [dict get $step layer]}] [dict get $step type]
    } $odb::dbWireDecoder_POINT {
      $encoder addPoint {*}[dict get $step point]
    } $odb::dbWireDecoder_TECH_VIA {
      $encoder addTechVia [dict get $step via]
    } $odb::dbWireDecoder_VIA {
      $encoder addVia [dict get $step via]
    } $odb::dbWireDecoder_ITERM {
      $encoder addITerm [dict get $step iterm]
    } $odb::dbWireDecoder_BTERM {
      $encoder addBTerm [dict get $step bterm]
    }
  incr index
}
$encoder end

# The wire must decode as before, apart from the layer of that path
set moved [decode [$chosen getWire]]
if {[llength $moved] != [llength $steps]} {
  puts "the wire of [$chosen getName] has [llength $moved] steps after the move, [llength $steps] before"
  exit 1
}
set index 0
foreach old_step $steps new_step $moved {
  if {$index >= $moved_path && $index <= $moved_path + 2} {
    dict set old_step layer $top_metal
  }
  if {$old_step ne $new_step} {
    puts "the wire of [$chosen getName] changed beyond the moved path: $old_step against $new_step"
    exit 1
  }
  incr index
}

set old_layer [[dict get [lindex $steps $moved_path] layer] getName]
set from [dict get [lindex $steps $moved_path+1] point]
set to [dict get [lindex $steps $moved_path+2] point]
puts "moved $old_layer segment $from to $to of net [$chosen getName] to TopMetal1"
odb::write_db $db $::env(OUT)
