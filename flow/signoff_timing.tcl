# Timing of the routed layout as sign-off reads it, for sessions with one corner
# Source after read_sdc, and read the SPEF with read_signoff_spef in place of read_spef.

# Extraction corners
# The extraction rules are nominal only. Sign-off times the slow corner with
# every extracted capacitance times 1.12 and the fast corner with it times
# 0.88, and keeps the extracted resistance. Without this the flow read the
# worst FFT path of 6566784 0.385 ns better than sign-off.
proc read_signoff_spef {spef corner {scaled ""}} {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  if {$scaled eq ""} {
    set scaled [file rootname $spef]_signoff.spef
  }
  set in [open $spef]
  set out [open $scaled w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    error "read_signoff_spef: no *C_UNIT line in $spef"
  }
  read_spef $scaled
}

# Analysis
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
