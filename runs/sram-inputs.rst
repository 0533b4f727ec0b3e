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

Trial of the early SRAM tap (B2)
--------------------------------

On a scratch copy of the flow at commit 8106a67 (outside the repository),
``flow/cts.tcl`` was changed for one run: where an SRAM's clock pins led the
registers at its pins by less than 0.3 ns, the clock input of the cell that
drives them (the SRAM's clock-gate clone, or the unit's gate where that kept
the SRAM's group) was moved one tree level up, up to four times. The tree
step and the four hold sessions then ran from release 1.1's scan-stitched
database, and ``scripts/sram_hold_cells.tcl`` and ``flow/report_clocks.tcl``
read the result at the hold stage (parasitics estimated, slow corner for the
clocks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's hold stage
     - Trial, early SRAM tap
   * - SRAM clock lead over the registers at its pins
     - 0.014 to 0.114 ns
     - 0.301 to 0.412 ns (one to three levels up)
   * - delay cells on SRAM inputs
     - 898
     - 486
   * - other buffers on SRAM inputs
     - 1,158
     - 1,177
   * - ``clk_core`` skew, func / shift
     - 0.355 / 0.466 ns
     - 0.542 / 0.542 ns, earliest leaf ``u_mem_a`` ``A_CLK`` at 2.794 ns
   * - worst func setup, estimated
     - +0.022 ns
     - -0.076 ns at ``u_nco.sum_imag[20]``, a path with no SRAM on it

The early tap takes 412 delay cells (46%) off the SRAM inputs. What it costs
is skew: the SRAM clock pins become the earliest leaves, and the window of
0.6 ns then has 0.058 ns left at the hold stage, where routing added up to
0.12 ns at the latest leaf in release 1.1 (3.308 ns estimated, 3.431 ns
extracted). The setup figures differ on the NCO accumulator, which the ECO
stage repairs in every build; no SRAM path is among the worst. The trial was
not routed, and the flow is unchanged: taking the tap into the flow needs a
run from the tree step to sign-off, with the skew of the routed layout as the
test.

Routed trial of the early SRAM tap (B2)
---------------------------------------

The scratch copy of the first trial was lost with its machine, so the step
was written again in a clone of b422c0e outside the repository, in the SRAM
clock lead step of ``flow/cts.tcl``. Where an SRAM's clock pins led the
registers at its pins by less than 0.3 ns, the input of the cell that drives
them was moved to the input net of the buffer above it, one level a step and
up to four steps. That cell is the clock gate or clone that drives only the
SRAM's pins, or else the pins themselves. The cap that buffers a lead down to 0.3 ns was raised
to 0.45 ns. The clone started from the scan-stitched database of release
1.2's build (the same files to that stage) and ran the tree, hold, routing,
the whole ECO stage and the final stage of ``flow/late.mk`` on four threads
(15:25 to 19:46). The moves gave the same leads as the first trial, 0.301 to
0.412 ns (one to three levels up), and the same 486 delay cells at the hold
stage.

.. list-table::
   :header-rows: 1

   * - Figure, final database
     - Release 1.2
     - Trial, early SRAM tap
   * - delay cells on SRAM inputs (``scripts/sram_hold_cells.tcl``)
     - 900
     - 487
   * - other buffers on SRAM inputs
     - 1,650
     - 1,671
   * - ``clk_core`` insertion, func and shift
     - 3.431 ns
     - 3.611 ns, 16 leaves over 3.5 ns
   * - ``clk_core`` skew, func / shift
     - 0.481 / 0.548 ns
     - 0.806 / 0.806 ns
   * - ``clk_smp`` and ``clk_ring`` skew, func
     - 0.358 and 0.225 ns
     - 0.406 and 0.279 ns
   * - routed setup, func at the slow corner (flow's extraction)
     - -0.736 ns
     - -0.670 ns
   * - setup after the ECO rounds (flow's figures)
     - +0.061 ns
     - 0.000 ns before round 8, +0.226 ns as edited
   * - hold after the ECO rounds, fast corner
     - 0.050 ns
     - 0.051 ns

``scripts/clock_insertion.tcl`` on the trial's final database::

       early 2.806 ns u_core.u_fft.u_mem_a.g_512.u_macro/A_CLK (clk_core rise)
       late  3.611 ns u_core.u_fft.u_cmul.im_one[3]$_DFF_P_/CLK (clk_core rise)
  FAIL func clk_core insertion 3.611 ns (limit 3.5), 16 leaves over
  FAIL func clk_core skew 0.806 ns (limit 0.6)

The early side is where the trial put it, FFT memory A's clock pin at
2.806 ns. The late side is new. The FFT multiplier registers came out up to
0.18 ns later than in release 1.2 (``im_neg[2]`` 3.431 to 3.566 ns,
``im_one[3]`` 3.611 ns), and 70 leaves are later than release 1.2's latest.
In every SRAM the cell moved was a clock gate (``sg13g2_slgcp_1``) that
drives only that SRAM's pins: the channel's or the unit's own gate, or for
FFT memory A a clone. Each now hangs on a net one to three levels up, and six
of the seven lie 321 to 473 um from the buffer that drives that net (6 to
21 um in release 1.2, but for channel 2's gate at 490 um). The multiplier's
leaves come down through ``clknet_6_63_0_core_clk_core``, the level-6 net
that took channel 2's gate with its 461 um of wire, so every branch below
that net slowed. The ECO's clock rounds cannot trim that. The late leaves
hang on clock-gate clones, which have no stronger size, and stepping the
early buffers down only moves leaves that were not at the floor (94 buffers
resized in shift, skew unchanged at 0.806 ns).

The trial takes 413 delay cells (46%) off the SRAM inputs, keeps setup and
hold, and then misses both clock limits by 0.11 and 0.21 ns. Moving an
SRAM's gate up a shared tree is therefore not the fix. An SRAM clock that
leads must come from a branch of its own, taken off the trunk as the
divider's early tap is, so that no register shares the net that carries its
wire. That
branch has not been tried, and the flow is unchanged.
