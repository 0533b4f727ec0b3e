# Usage: [BUILD=build/fluke_rx] [FINAL=final] [POWER=power/instances.tsv] [OUT=build/own/cell_classes] openroad -exit -no_init scripts/cell_classes.tcl
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/scan_chains.tcl
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$project_dir/build/fluke_rx"}]
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "final"}]
set power_file [expr {[info exists ::env(POWER)] ? $::env(POWER) : ""}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$project_dir/build/own/cell_classes"}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Names as the timer prints them, without the escapes of the database
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Stage databases in flow order, with the stage that writes each. The one
# before placement holds what synthesis and the floorplan made.
set stages {
  pdn synthesis
  place placement
  scan_stitch {scan stitching}
  cts tree
  hold hold
  route routing
  eco ECO
  final finishing
}
if {$final ni [dict keys $stages]} {
  fail "FINAL=$final is not one of [join [dict keys $stages] {, }]"
}
set read_stages {}
foreach {stage label} $stages {
  lappend read_stages $stage
  if {$stage eq $final} break
}
foreach stage $read_stages {
  if {![file readable $build/$stage.odb]} {
    fail "cannot read $build/$stage.odb"
  }
}

# First stage in which each instance name appears
set first_stage {}
foreach stage $read_stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db $build/$stage.odb
  set block [[$db getChip] getBlock]
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $first_stage [$inst getName]]} {
      dict set first_stage [$inst getName] [dict get $stages $stage]
      incr added
    }
  }
  puts [format "%-12s %6d instances, %6d first seen here" $stage.odb [llength [$block getInsts]] $added]
  if {$stage eq $final} break
  odb::dbDatabase_destroy $db
}
set dbu [$block getDbUnitsPerMicron]

proc input_net {inst} {
  set iterm [$inst findITerm A]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Classes
# Clock cells are found by the names that flow/cts.tcl gives them, since the
# tree stage adds them next to its own tree and repair buffers. Hold buffers of
# the resizer are named hold*, whatever their master. The design's clock muxes
# are found as flow/scan_chains.tcl finds them.
set class_of {}
set tree_buffers {}
set late_clock_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set stage [dict get $first_stage $name]
  if {$type eq "BLOCK"} {
    set class {SRAM macros}
  } elseif {$type eq "COVER"} {
    set class {bond pads}
  } elseif {$type eq "PAD_SPACER"} {
    set class {pad fillers and corners}
  } elseif {[string match PAD* $type]} {
    set class {pad cells}
  } elseif {$type eq "CORE_SPACER"} {
    set class [expr {[string match *decap* $cell] ? {decap cells} : {fill cells}}]
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set class {tap cells}
  } elseif {![$master isCore]} {
    fail "$name ($cell) is of type $type, which no class takes"
  } else {
    set is_buffer [regexp {^sg13g2_(buf|inv)_} $cell]
    if {$type eq "CORE_ANTENNACELL" || $cell eq "sg13g2_antennanp"} {
      set class {antenna diodes}
    } elseif {[regexp {^sg13g2_tie(hi|lo)$} $cell]} {
      set class {tie cells}
    } elseif {[string match sg13g2_dlygate* $cell] || ($is_buffer && [regexp {^hold\d+$} $name])} {
      set class {hold and delay cells}
    } elseif {[string match sg13g2_*lgcp* $cell]} {
      set class {clock gates}
    } elseif {[regexp {^sg13g2_s?df} $cell]} {
      set class flops
    } elseif {[regexp {^sg13g2_dl[lh]} $cell]} {
      set class latches
    } elseif {[regexp {^clk_core_(trunk|early)} $name]} {
      set class {clock trunk buffers}
    } elseif {[regexp {^(clk_core_balance|clk_sram_delay)|^(divider|ready)_clock_mux$|u_clk_rst\.u_(smp|ring|port|out)_mux\.} $name]} {
      set class {clock balance and SRAM clock delay}
    } elseif {$is_buffer && $stage ne "synthesis"} {
      set net [input_net $inst]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        # Sorted by level once every class is known
        set class {clock tree}
        lappend tree_buffers $inst
        if {$stage ne "tree"} { incr late_clock_buffers }
      } else {
        set class "repair buffers, $stage stage"
      }
    } else {
      set class logic
    }
  }
  dict set class_of $name $class
}

# Clock tree levels
# Level 1 is driven from the root net of a tree (the tap or early tap net of
# the trunk, or a clock mux), and each tree buffer above adds one. Balance
# buffers in the path are passed over uncounted. A leaf buffer drives clock
# gates, registers or SRAM clock pins; a dummy load of the tree builder drives
# nothing.
proc tree_level {inst} {
  global class_of
  set level 1
  set net [input_net $inst]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set above [$driver getInst]
    set class [dict get $class_of [$above getName]]
    if {$class eq "clock tree"} {
      incr level
    } elseif {$class ne "clock balance and SRAM clock delay" || ![regexp {^sg13g2_(buf|inv)_} [[$above getMaster] getName]]} {
      break
    }
    set net [input_net $above]
  }
  return $level
}

set level_of {}
foreach inst $tree_buffers {
  dict set level_of [$inst getName] [tree_level $inst]
}
set leaf_levels {}
foreach inst $tree_buffers {
  set net [output_net $inst]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [dict get $class_of [[$iterm getInst] getName]] }
    }
  }
  set level [dict get $level_of [$inst getName]]
  if {![llength $loads]} {
    set class {clock tree dummy loads}
  } elseif {[llength [lsearch -all -inline -regexp $loads {^(flops|latches|clock gates|SRAM macros)$}]]} {
    set class {clock tree leaf buffers}
    lappend leaf_levels $level
  } else {
    set class "clock tree level $level"
  }
  dict set class_of [$inst getName] $class
}

# Instance power
# Every line must parse and every instance of the layout must have a row.
# Units come from the column names (total_w, total_mw, ...); a bare name is in
# watts, as the timer writes it.
set parts {total internal switching leakage}
set power {}
set power_cell {}
if {$power_file ne ""} {
  if {![file readable $power_file]} {
    fail "cannot read $power_file"
  }
  set stream [open $power_file]
  set lines [split [read $stream] \n]
  close $stream
  if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
  if {[llength $lines] < 2} {
    fail "$power_file holds no instance"
  }
  set header [lmap column [split [lindex $lines 0] \t] { string tolower [string trim $column] }]
  set name_column [lsearch -regexp $header {^(instance|name)$}]
  if {$name_column < 0} {
    fail "$power_file has no instance or name column: [lindex $lines 0]"
  }
  set cell_column [lsearch $header cell]
  set milliwatts {{} 1e3 w 1e3 mw 1.0 uw 1e-3 nw 1e-6}
  set columns {}
  foreach part $parts {
    set column [lsearch -regexp $header "^$part"]
    if {$column < 0} {
      fail "$power_file has no $part column: [lindex $lines 0]"
    }
    set unit [string trim [string range [lindex $header $column] [string length $part] end] " _()\[\]"]
    if {![dict exists $milliwatts $unit]} {
      fail "$power_file: cannot read the unit of column [lindex $header $column]"
    }
    lappend columns $column [dict get $milliwatts $unit]
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    set name [string trim [lindex $fields $name_column]]
    if {[llength $fields] != [llength $header] || $name eq ""} {
      fail "$power_file line $number is not a row of [llength $header] columns: $line"
    }
    set values {}
    foreach {column scale} $columns {
      set value [string trim [lindex $fields $column]]
      if {![string is double -strict $value]} {
        fail "$power_file line $number has no number in column [lindex $header $column]: $line"
      }
      lappend values [expr {$value * $scale}]
    }
    set name [plain $name]
    if {[dict exists $power $name]} {
      fail "$power_file line $number repeats instance $name"
    }
    dict set power $name $values
    if {$cell_column >= 0} { dict set power_cell $name [string trim [lindex $fields $cell_column]] }
  }
  puts "$power_file: [dict size $power] instances"
}

# Sums by class, and by the part of closure and of the clock network
set closure_groups {
  {clock trunk buffers} {clock trunk buffers}
  {clock tree} {clock tree buffers}
  {clock balance and SRAM clock delay} {clock balance and SRAM clock delay}
  {hold and delay cells} {hold and delay cells}
  {repair buffers} {repair and ECO buffers}
  {antenna diodes} {antenna diodes}
}
set clock_parts {
  {clock trunk buffers} trunk
  {clock tree level} {upper tree}
  {clock tree leaf buffers} {leaf buffers}
  {clock tree dummy loads} {tree dummy loads}
  {clock balance and SRAM clock delay} {balance, SRAM delay and clock muxes}
  {clock gates} {clock gates}
}
proc add {table key area values} {
  upvar $table sums
  if {![dict exists $sums $key]} {
    dict set sums $key [list 0 0.0 0.0 0.0 0.0 0.0]
  }
  set sum [dict get $sums $key]
  lset sum 0 [expr {[lindex $sum 0] + 1}]
  lset sum 1 [expr {[lindex $sum 1] + $area}]
  for {set index 0} {$index < [llength $values]} {incr index} {
    lset sum [expr {$index + 2}] [expr {[lindex $sum [expr {$index + 2}]] + [lindex $values $index]}]
  }
  dict set sums $key $sum
}

set by_class {}
set closure {}
set clock {}
set missing {}
set matched {}
set standard_cells 0
set standard_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr standard_cells
    set standard_area [expr {$standard_area + $area}]
  }
  set values {}
  if {$power_file ne ""} {
    if {[dict exists $power [plain $name]]} {
      set values [dict get $power [plain $name]]
      dict set matched [plain $name] 1
      if {[dict exists $power_cell [plain $name]] && [dict get $power_cell [plain $name]] ne [$master getName]} {
        fail "$power_file gives [plain $name] as [dict get $power_cell [plain $name]], the layout as [$master getName]"
      }
    } else {
      lappend missing [plain $name]
    }
  }
  set class [dict get $class_of $name]
  add by_class $class $area $values
  if {[dict get $first_stage $name] ne "synthesis"} {
    dict for {prefix group} $closure_groups {
      if {[string match "$prefix*" $class]} { add closure $group $area $values }
    }
  }
  dict for {prefix part} $clock_parts {
    if {[string match "$prefix*" $class]} { add clock $part $area $values }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] instances of $final.odb have no row in $power_file, among them [lrange $missing 0 4]"
}
set unmatched [lmap name [dict keys $power] { expr {[dict exists $matched $name] ? [continue] : $name} }]

# Table rows in a fixed order, with the tree levels found
set standard_rows {flops latches {clock gates} {clock trunk buffers}}
set levels [lsort -integer [lmap class [dict keys $by_class] {
  expr {[regexp {^clock tree level (\d+)$} $class -> level] ? $level : [continue]}
}]]
foreach level $levels {
  lappend standard_rows "clock tree level $level"
}
lappend standard_rows {clock tree leaf buffers} {clock tree dummy loads} {clock balance and SRAM clock delay} \
  {hold and delay cells}
foreach {stage label} $stages {
  if {$stage ni $read_stages} break
  if {$label ne "synthesis"} { lappend standard_rows "repair buffers, $label stage" }
}
lappend standard_rows {antenna diodes} {tie cells} logic
set apart_rows {{fill cells} {decap cells} {tap cells} {pad cells} {pad fillers and corners} {bond pads} {SRAM macros}}

# The classes must take every standard cell
set total [list 0 0.0 0.0 0.0 0.0 0.0]
foreach class $standard_rows {
  if {![dict exists $by_class $class]} continue
  set total [lmap sum $total value [dict get $by_class $class] { expr {$sum + $value} }]
}
set known [concat $standard_rows $apart_rows]
foreach class [dict keys $by_class] {
  if {$class ni $known} {
    fail "class $class is in no table row"
  }
}
if {!$standard_cells} {
  fail "$build/$final.odb holds no standard cell"
}
if {[lindex $total 0] != $standard_cells || abs([lindex $total 1] - $standard_area) > 1e-6 * $standard_area} {
  fail [format "the classes hold %d standard cells of %.1f um2, the layout %d of %.1f um2" \
    [lindex $total 0] [lindex $total 1] $standard_cells $standard_area]
}
if {$power_file ne "" && [lindex $total 2] <= 0.0} {
  fail "$power_file gives the standard cells no power"
}

# Tables
file mkdir $out_dir
set with_power [expr {$power_file ne ""}]
proc row_text {label sum share} {
  global with_power
  lassign $sum count area total internal switching leakage
  set percent -
  if {$share ne ""} { set percent [format %.2f [expr {100.0 * $area / $share}]] }
  set text [format "%-42s %7d %12.1f %6s" $label $count $area $percent]
  if {$with_power} {
    append text [format " %9.3f %9.3f %9.3f %9.4f" $total $internal $switching $leakage]
  }
  return $text
}
proc row_tsv {label sum} {
  global with_power
  lassign $sum count area total internal switching leakage
  set fields [list $label $count [format %.2f $area]]
  if {$with_power} {
    lappend fields {*}[lmap value [list $total $internal $switching $leakage] { format %.6f $value }]
  }
  return [join $fields \t]
}
proc heading {first} {
  global with_power
  set text [format "%-42s %7s %12s %6s" $first cells area_um2 area_%]
  if {$with_power} {
    append text [format " %9s %9s %9s %9s" total_mW internal switching leakage]
  }
  return $text
}
proc tsv_heading {first} {
  global with_power
  set fields [list $first cells area_um2]
  if {$with_power} { lappend fields total_mw internal_mw switching_mw leakage_mw }
  return [join $fields \t]
}
set empty [list 0 0.0 0.0 0.0 0.0 0.0]

puts ""
puts "Cells of $build/$final.odb by class"
puts [heading class]
set tsv [open $out_dir/classes.tsv w]
puts $tsv [tsv_heading class]
foreach class $standard_rows {
  set sum [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : $empty}]
  puts [row_text $class $sum $standard_area]
  puts $tsv [row_tsv $class $sum]
}
puts [row_text {standard cells} $total $standard_area]
puts $tsv [row_tsv {standard cells} $total]
puts "Not standard cells"
foreach class $apart_rows {
  set sum [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : $empty}]
  puts [row_text $class $sum ""]
  puts $tsv [row_tsv $class $sum]
}
close $tsv
if {[llength $leaf_levels]} {
  puts "Leaf buffers sit at tree levels [tcl::mathfunc::min {*}$leaf_levels] to [tcl::mathfunc::max {*}$leaf_levels]."
}
if {$late_clock_buffers} {
  puts "$late_clock_buffers of the clock tree buffers were added after the tree stage."
}

puts ""
puts "Cells that closure added (those of these classes that synthesis did not make)"
puts [heading class]
set tsv [open $out_dir/closure.tsv w]
puts $tsv [tsv_heading class]
set closure_total $empty
foreach group [dict values $closure_groups] {
  set sum [expr {[dict exists $closure $group] ? [dict get $closure $group] : $empty}]
  puts [row_text $group $sum $standard_area]
  puts $tsv [row_tsv $group $sum]
  set closure_total [lmap all $closure_total value $sum { expr {$all + $value} }]
}
puts [row_text {closure total} $closure_total $standard_area]
puts $tsv [row_tsv {closure total} $closure_total]
close $tsv

if {$with_power} {
  puts ""
  puts "Clock network power by part"
  puts [heading part]
  set tsv [open $out_dir/clock_power.tsv w]
  puts $tsv [tsv_heading part]
  set clock_total $empty
  foreach part [dict values $clock_parts] {
    set sum [expr {[dict exists $clock $part] ? [dict get $clock $part] : $empty}]
    puts [row_text $part $sum $standard_area]
    puts $tsv [row_tsv $part $sum]
    set clock_total [lmap all $clock_total value $sum { expr {$all + $value} }]
  }
  puts [row_text {clock network without flop clock pins} $clock_total $standard_area]
  puts $tsv [row_tsv {clock network without flop clock pins} $clock_total]
  # Each row of the power file is one instance's total, so a flop's clock pin
  # cannot be told from its data and output power
  set flops [expr {[dict exists $by_class flops] ? [dict get $by_class flops] : $empty}]
  puts [row_text {flops, whole cells} $flops $standard_area]
  puts $tsv [row_tsv {flops, whole cells} $flops]
  close $tsv
  puts "Flop clock pins: not separated. The power file gives each instance's total only, so the flops'"
  puts [format "clock-pin share cannot be split from their %.3f mW, shown whole above." [lindex $flops 2]]

  set listing [open $out_dir/unmatched_power_rows.tsv w]
  puts $listing instance
  foreach name $unmatched { puts $listing $name }
  close $listing
  puts ""
  puts "Power file rows that match no cell of $final.odb: [llength $unmatched]"
  foreach name [lrange $unmatched 0 19] { puts "  $name" }
  if {[llength $unmatched] > 20} { puts "  ... all in $out_dir/unmatched_power_rows.tsv" }
}
puts ""
puts "Tables written to $out_dir"
