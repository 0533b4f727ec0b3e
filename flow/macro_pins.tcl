# Cells at the SRAM input pins, shared by the tree, hold and routing stages

proc sram_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend pins $iterm
    }
  }
  return $pins
}

# Hold delay at the macro
# The resizer leaves a hold cell beside the driver, so a weak delay cell then
# drives the whole wire to the SRAM and the pin's slew goes far over the SRAM's
# limit once routed. Every buffer or delay cell that serves one SRAM pin alone
# is moved to that pin, and the logic's own driver (or a buffer that
# repair_design adds) drives the long wire into the first of them.
proc pull_delay_to_sram_pins {} {
  set moved 0
  foreach iterm [sram_input_pins] {
    if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} continue
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![is_buffer $cell] || [$cell isFixed]} break
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr moved
      set net [[$cell findITerm A] getNet]
    }
  }
  puts "delay cells moved to SRAM pins: $moved"
  return $moved
}

# Antenna diodes at the SRAM inputs
# The macro abstracts carry no antenna values, so neither the router nor
# check_antennas sees the SRAM's own gates on these nets. One diode stands
# beside each input pin on the pin's own net.
proc place_sram_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set placed 0
  foreach iterm [sram_input_pins] {
    lassign [$iterm getAvgXY] found x y
    set name "sram_diode_[incr placed]"
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }
  puts "diodes at SRAM inputs: $placed"
  return $placed
}
