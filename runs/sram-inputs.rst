SRAM inputs: hold delay at the pins, slew and diodes
====================================================

The release run of 6566784 read, in sign-off::

  slew/func/slow   15 pins over; worst g_ch[3] SRAM A_ADDR[2] 1.551 ns (at most 0.5952)
  hold/func/fast   -0.045 ns, mem_b din_q[26] to mem_a A_DIN[26], 8 endpoints

and the strict antenna check (``scripts/antenna_strict.sh``) found 30 markers
on gates inside the SRAMs.

Causes. The SRAM inputs need about 0.35 ns of hold at the fast corner
(``A_ADDR`` and ``A_DIN`` hold tables of the fast view, at -55 C), so the hold
repair puts delay cells on almost every input. The resizer places each one
beside the driver, so a single-strength delay cell drove the whole wire to the
macro, 240 um and 0.16 pF once routed. The hold stage had passed these pins
because the platform's wire estimate put about five times the extracted
resistance on such a wire (correlation.rst). The flow's own antenna check
cannot see the SRAM's gates through the macro abstract, which has no antenna
values.

Fix (commit 1d236a2, ``flow/macro_pins.tcl``). After every hold repair, each
buffer or delay cell that serves one SRAM pin alone is moved to that pin, and
``repair_design`` then buffers the long wire from the logic's driver into the
first delay cell. Before global routing a diode (``sg13g2_antennanp``) is
placed beside each of the 1,076 SRAM input pins on the pin's net. The ECO
stage times and repairs hold on the extracted layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of 6566784
     - Closure trial 1
   * - SRAM input pins over the slew limit, slow corner
     - 15, worst 1.551 ns
     - 0
   * - hold into SRAM pins, func, fast
     - -0.045 ns
     - 0.053 ns (g_ch[0] ``A_DIN[13]``)
   * - delay cells on SRAM inputs (``scripts/sram_hold_cells.tcl``)
     - 890 (rebuild of 5b7e9e7)
     - 903
   * - other buffers on SRAM inputs
     - 1,123
     - 1,650
   * - antenna violations after the first detailed route
     - 58
     - 6
   * - strict antenna markers on the final GDS (``scripts/antenna_strict.sh``)
     - 30
     - 0

Recount for the review (B2). The review's 773 hold cells on SRAM inputs were
counted on the layout of 16d727c. The rebuild of 5b7e9e7 has 890 delay cells
and closure trial 1 has 903, with chains of up to 14 cells on the BIST data
inputs. The SRAM clock's early tap is small: after the tree each SRAM clock
pin leads the mean of the registers at its pins by 0.014 to 0.114 ns at the
slow corner (``flow/cts.tcl`` log, closure trial 1); the flow only caps that
lead at 0.3 ns. An earlier SRAM clock eases the input hold by as much as it
leads and costs the same amount of the inputs' setup, which has about 5 ns to
spare, while the read data leave the SRAM later than any register's hold
needs. The present lead therefore saves at most about 0.1 ns of the 0.35 ns
that each input needs, and costs no setup that matters; the number of delay
cells comes from the SRAM's own hold time. A lead of about 0.35 ns, taken by tapping
each SRAM clock pin higher in the tree, would take most of that hold off the
inputs, and is the next step on B2.
