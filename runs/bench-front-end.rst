Bench on the RTL as the synthesis front end reads it
====================================================

The four bench runs passed in Verilator on the RTL, but the sign-off
mutation check, which first simulates the design as the slang front end of
Yosys elaborates it, stopped before drawing any mutant::

  ERROR mutants      0 of 1 items passed, 27 s
    error run: with no mutant on, run test=single of fluke_rx_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL no frame reached byte 1 within
    1490 samples

Cause
-----

We flattened the design ourselves with the same front end and passes, kept
the net names, and ran the bench and the unit benches on that netlist. The
demodulator units matched their model, but the acquisition bench failed on
every run with more than one channel. Traced further, ``acq_rssi`` updated
the signal strength of channel 0 only. Its per-channel average was stored
with a slice at a variable offset (``rssi[16*diff_ch +: 16] <= ...``) inside
a flop with an asynchronous reset, and the front end reads that store wrongly
for every offset but zero. The same form stood in the decimator accumulators,
the MBIST failure addresses and, as single bits at a variable position, in
the frame FIFO's free mask and the MBIST selects.

Fix
---

Each store now goes through a constant slice inside a loop over the
channels, or through a one-hot mask. The RTL is otherwise unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (commit ec94cef)
     - After (commit 1a9ea8b)
   * - ``+test=single`` on the flattened netlist
     - fail, no frame
     - pass
   * - ``+test=all`` on the flattened netlist
     - fail, no frame
     - pass
   * - ``+test=virus`` on the flattened netlist
     - pass
     - pass
   * - ``+test=recovery`` on the flattened netlist
     - fail, no frame
     - pass
   * - acquisition unit bench on the flattened ``acq_ctrl``
     - 2 of 4 runs fail
     - pass

An earlier sign-off bench run on the working tree had failed the same way
while other units were being edited, so that failure was first taken for an
edit in progress. Only the flattened simulation showed the real cause.

Not checked: whether the same front-end fault can appear in other forms. The
remaining variable-offset writes are to arrays, which the flattened netlist
simulates correctly.
