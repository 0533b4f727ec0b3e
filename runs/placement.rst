Placement at 8.474 ns
=====================

The flow's own stages (floorplan, pads, macros, scan replacement, power grid,
placement) ran on the 4-channel RTL of commit 1a9ea8b with the flow of commit
f7be494. Timing is the functional mode at the slow corner (1.08 V, 125 C)
with 5% derates, 0.25 ns setup uncertainty and ideal clocks. Hold is at the
fast corner and before the clock tree, so its figure is only a guide.

The first placement on the full RTL, with electrical repair alone, missed by
8.46 ns, because ``repair_design`` meets the fanout limit of 8 with chains of
small buffers that cost several nanoseconds on wide nets. Timing repair right
after it brought the design to -0.50 ns, where the worst path ran through a
chain of 35 rebuffer cells on an FFT path. The placement stage now removes
such chains after each repair round and ends with a sizing-only repair.
These two intermediate runs were made on the working tree while the RTL was
still being written, so they name no commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Setup TNS
     - Hold WNS (fast)
   * - repair_design only (working tree)
     - -8.460 ns
     - -4,810.7 ns
     -
   * - with repair_timing (working tree)
     - -0.499 ns
     - -0.82 ns
     -
   * - rebuffer chains removed, f7be494
     - -0.355 ns
     - -2.09 ns
     - -0.232 ns

The result is within the target of 5% of the period (-0.42 ns). Six
endpoints fail, all in the FFT, between the twiddle product and the input
register of FFT memory A::

  Startpoint: u_core.u_fft.u_cmul.z_re[0]$_SDFF_PN1_ (sg13g2_sdfrbpq_2)
  Endpoint:   u_core.u_fft.u_mem_a.din_q[15]$_DFF_P_ (sg13g2_sdfrbpq_1)
      8.228   data arrival time
      7.874   data required time
     -0.355   slack (VIOLATED)

About 45 logic levels lie between the complex multiply and that register
(butterfly add, magnitude, overflow bound), so the next RTL change is to put
a register after the butterfly add. The matched filter's ``sin_q`` to
``term`` path is the next worst.

Utilization at the floorplan is 52.89% (cells with scan flops 1.18 mm2,
SRAMs 0.528 mm2, core 1796 x 1799 um, die 2520 um square and set by the core,
since the pads need 2200 um). After placement and repair it is 56.05%. The
floorplan check passes every item. Scan chains are not stitched at this
stage, so the check only notes them.

.. image:: placed.png
   :width: 400
