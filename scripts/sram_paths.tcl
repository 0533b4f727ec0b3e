# Usage: [DB=final.odb] [SPEF=final_func_slow_signoff.spef] [CORNER=slow|fast] [REPORT_DIR=dir] openroad -exit -no_init -threads 2 scripts/sram_paths.tcl
source [file join [file dirname [info script]] .. flow setup.tcl]
source $project_dir/flow/scan_chains.tcl
set odb [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$project_dir/build/own/sram_paths"}]

# Each corner runs in a session of its own, because with both loaded a
# generated clock takes its source latency from the other corner. A SPEF named
# for one corner is swapped for the other corner's file of the same name.
if {![info exists ::env(CORNER)]} {
  set status 0
  foreach corner {slow fast} {
    set ::env(CORNER) $corner
    if {$spef ne ""} {
      set ::env(SPEF) [file join [file dirname $spef] [regsub {_(slow|fast)_} [file tail $spef] "_${corner}_"]]
    }
    if {[catch {exec openroad -exit -no_init -threads 2 [info script] >@ stdout 2>@ stderr}]} {
      set status 1
    }
  }
  puts [expr {$status ? "FAIL SRAM paths at both corners" : "PASS SRAM paths into and out of every macro at both corners"}]
  exit $status
}
set corner $::env(CORNER)

set failures 0
proc result {ok text} {
  global failures corner
  puts "[expr {$ok ? {PASS} : {FAIL}}] $corner $text"
  if {!$ok} { incr failures }
}

if {$corner ni {slow fast}} {
  result 0 "unknown corner $corner"
  exit 1
}
foreach file [concat [list $odb] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    result 0 "cannot read $file"
    exit 1
  }
}
file mkdir $report_dir

read_corner_views $corner
read_db $odb
read_sdc $project_dir/constraints/fluke_rx_func.sdc
source_wire_rc $corner
source $project_dir/flow/signoff_timing.tcl

# Without a tree every SRAM path would be timed on the bare clock net
set clock_buffers 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
    incr clock_buffers
  }
}
if {!$clock_buffers} {
  result 0 "no clock tree in $odb"
  exit 1
}

# Parasitics
# A file named *_signoff.spef already carries its corner's capacitance scaling
# and must name that corner. Any other SPEF is taken as a nominal extraction and scaled here as sign-off
# reads it, into a copy that is removed once read.
if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {[string match *_signoff.spef $spef]} {
  if {![string match *_${corner}_* [file tail $spef]]} {
    result 0 "$spef names no $corner corner, so its scaling is unknown"
    exit 1
  }
  read_spef $spef
  set parasitics "from $spef"
} else {
  set scaled $report_dir/[file rootname [file tail $spef]]_${corner}_signoff.spef
  read_signoff_spef $spef $corner $scaled
  file delete $scaled
  set parasitics "from $spef, scaled for the $corner corner"
}
if {![sta::crpr_enabled]} {
  result 0 "clock reconvergence pessimism removal is off"
  exit 1
}
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3

# Worst path of one check: slack, the SRAM pin on it, the register at its
# other end, the last pin that the launch and capture clock paths share with
# its launch arrival, and the pessimism removed, as the path's report gives it
proc worst_path {selection pins min_max} {
  set ends [find_timing_paths {*}$selection -path_delay $min_max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]

  set sram_pin ""
  foreach pin [[$end path] pins] {
    if {[lsearch -exact $pins $pin] >= 0} { set sram_pin [get_property $pin lib_pin_name] }
  }
  set common ""
  foreach launch_pin [lreverse [[$end path] pins]] capture_pin [lreverse [[$end target_clk_path] pins]] {
    if {$launch_pin eq "" || $launch_pin ne $capture_pin} break
    set common [get_full_name $launch_pin]
  }

  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set number {(-?\d+\.\d+)}
  set figures {}
  foreach line [split $text \n] {
    if {![dict exists $figures arrival] && [regexp "^\\s*$number\\s+$number \[\\^v\] (\\S+) " $line -> delay time pin]
        && $pin eq $common} {
      dict set figures arrival $time
    }
    if {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> crpr]} {
      dict set figures crpr [expr {abs($crpr)}]
    }
    if {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)" $line -> slack]} {
      dict set figures slack $slack
    }
    if {[regexp {^(Start|End)point: (\S+)} $line -> side name]} {
      dict set figures $side $name
    }
  }
  dict set figures pin $sram_pin
  dict set figures common $common
  dict set figures text $text
  dict set figures timer_slack [sta::time_sta_ui [$end slack]]
  return $figures
}

# Checks by port, with the inputs sorted by name as scripts/sram_hold_cells.tcl
# sorts them. Read data leave on A_CLK only.
set checks {
  {setup in}  max A_CLK      functional
  {hold in}   min A_CLK      functional
  {setup in}  max A_BIST_CLK bist
  {hold in}   min A_BIST_CLK bist
  {setup out} max A_CLK      output
  {hold out}  min A_CLK      output
}
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
if {![llength $macros]} {
  result 0 "no SRAM in $odb"
  exit 1
}

set table [open $report_dir/${corner}_paths.tsv w]
set reports [open $report_dir/${corner}_paths.rpt w]
puts $table "# Worst SRAM paths of Fluke-RX in func at the $corner corner, parasitics $parasitics, written by scripts/sram_paths.tcl from $odb"
puts $table "corner\tmacro\tcheck\tclock\tpin\tother_end\tslack_ns\tcommon_pin\tcommon_arrival_ns\tcrpr_ns"
puts "     SRAM paths in func at the $corner corner, parasitics $parasitics"
puts [format "     %-42s %-9s %-10s %-15s %8s  %-38s %8s %7s" macro check clock pin slack "last common clock pin" arrival CRPR]
set worst {max {} min {}}
set unread {}
set violated 0
foreach macro $macros {
  set name [get_full_name $macro]
  set ports {functional {} bist {} output {}}
  foreach pin [get_pins -of_objects $macro] {
    set pin_name [get_property $pin lib_pin_name]
    if {[regexp {^A_DOUT\[\d+\]$} $pin_name]} {
      dict lappend ports output $pin
    } elseif {[get_property $pin direction] ne "input" || $pin_name in {A_CLK A_BIST_CLK A_DLY}} {
      continue
    } elseif {[string match A_BIST_* $pin_name]} {
      dict lappend ports bist $pin
    } else {
      dict lappend ports functional $pin
    }
  }
  foreach {check min_max clock port} $checks {
    set pins [dict get $ports $port]
    set selection [expr {$port eq "output" ? [list -through $pins] : [list -to $pins]}]
    set figures [expr {[llength $pins] ? [worst_path $selection $pins $min_max] : {}}]
    if {![llength $figures]} {
      lappend unread "$name $check $clock (no timed path)"
      continue
    }
    set missing {}
    foreach key {slack crpr arrival Start End} {
      if {![dict exists $figures $key]} { lappend missing $key }
    }
    if {[llength $missing] || [dict get $figures pin] eq ""} {
      lappend unread "$name $check $clock (report without [join $missing {, }])"
      continue
    }
    dict with figures {
      if {abs($slack - $timer_slack) > 0.0015} {
        lappend unread "$name $check $clock (reported slack $slack ns, timer $timer_slack ns)"
        continue
      }
      set other_end [expr {$port eq "output" ? $End : $Start}]
      set mark [expr {$slack < 0 ? "VIOLATED" : ""}]
      if {$slack < 0} { incr violated }
      puts [format "     %-42s %-9s %-10s %-15s %8.3f  %-38s %8.3f %7.3f %s" $name $check $clock $pin $slack \
        $common $arrival $crpr $mark]
      puts $table [join [list $corner $name $check $clock $pin $other_end $slack $common $arrival $crpr] \t]
      puts $reports "== $name $check $clock, $corner corner\n$text"
      set previous [dict get $worst $min_max]
      if {![llength $previous] || $slack < [lindex $previous 0]} {
        dict set worst $min_max [list $slack "$name/$pin"]
      }
    }
  }
}
close $table
close $reports
puts "     paths in $report_dir/${corner}_paths.tsv and ${corner}_paths.rpt"

result [expr {![llength $unread]}] "SRAM checks without a timed and reported worst path: [llength $unread] [lrange $unread 0 2]"
foreach {min_max label} {max setup min hold} {
  if {[llength [dict get $worst $min_max]]} {
    lassign [dict get $worst $min_max] slack pin
    puts [format "     worst %s slack on an SRAM path at the %s corner %.3f ns (%s)" $label $corner $slack $pin]
  }
}
puts "     $violated of the listed worst paths violate their check; sign-off judges them"
exit [expr {$failures > 0}]
