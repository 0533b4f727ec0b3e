# Distance of each scan flop from the clock-gate clone that drives its clock pin
# A measurement, not a check: prints the farthest registers and a count.
# Usage: DB=build/fluke_rx/eco_3.odb openroad -exit -no_init scripts/clone_distance.tcl
# Distance is Manhattan, between the centres of the two cells, in um. LIMIT
# (default 40, the clone radius of flow/cts.tcl) sets the count's threshold.
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 40.0}]
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lassign [centre [$inst getBBox]] x1 y1
  lassign [centre [$driver getBBox]] x2 y2
  set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
  lappend rows [list $distance [$inst getName] $master [$driver getName]]
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 9] {
  puts [format "%7.1f um  %s (%s) <- %s" {*}$row]
}
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} { incr over }
}
puts [format "registers on clones: %d, over %.0f um from their clone: %d" [llength $rows] $limit $over]
