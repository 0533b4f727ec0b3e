# Fluke-RX ECO: antenna diodes at gates that come near the limit
# Sourced by eco.tcl. The kit's antenna deck reads some ratios above the
# router's checker: on the release build of 3c15911 the route stage left
# net5829 at a cumulative ratio of 199.88 on Metal3 by check_antennas and
# 200.47 by the deck, against 200, and no repair ran, as the checker passed
# it. repair_antennas with a ratio margin judges only the nets that the
# session's global router routed (it found nothing on that layout even at a
# 60% margin). So each ECO round reads every gate's ratios from the routed
# wires as check_antennas computes them, and puts a diode at each gate within
# the margin of a limit; on the release build a 10% margin takes 36 gates.

# Gates within margin percent of a gate-area or cumulative-area limit, each
# as a net name and a pin name
proc near_limit_gates {margin} {
  global build_dir
  set file $build_dir/antenna_ratios.rpt
  check_antennas -verbose -report_file $file
  if {![file exists $file]} {
    error "near_limit_gates: check_antennas wrote no report"
  }
  set found [exec awk -v share=[expr {1.0 - $margin / 100.0}] {
    /^Net:/ { net = $2 }
    /^  Pin:/ { pin = $2 }
    /ratio:/ && !/Required/ { value = $NF }
    /Required ratio:/ {
      if ($3 > 0 && value > share * $3 && !((net, pin) in seen)) {
        seen[net, pin] = 1
        print net, pin
      }
    }
  } $file]
  file delete $file
  # The database's names keep their escaped brackets, so the lines are split
  # on spaces rather than read as Tcl lists
  set gates {}
  foreach line [split $found \n] {
    if {$line ne ""} {
      lappend gates [split $line " "]
    }
  }
  return $gates
}

# A diode at each gate's pin, on the gate's net; detailed placement then
# legalises it beside the pin and the net is routed again
proc add_diodes {gates prefix report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  foreach gate $gates {
    lassign $gate net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "add_diodes: no net $net_name or pin $pin_name"
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $master ${prefix}_[incr added]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts $report "  antenna: diode at $pin_name on $net_name"
  }
  puts $report "antenna diodes within the margin: $added"
  flush $report
  return $added
}
