Timing correlation of the flow against sign-off
===============================================

The routed layout of the ``make gds`` of 5b7e9e7 (the same flow inputs as
6566784) was timed twice: by ``signoff run signoff/fluke_rx.toml --only
timing`` and by a flow session built as ``flow/eco.tcl`` builds its own (one
mode and one corner, ``read_corner_views``, ``read_db``, ``read_sdc``,
``read_spef`` of the flow's extraction). Every endpoint of both modes at both
corners was then compared.

Cause
-----

Sign-off extracts with the same rules file as the flow, and its SPEF body is
byte for byte the flow's ``final_<mode>_<corner>.spef``. The rules are nominal
only, so sign-off makes its corners by scaling capacitance in the SPEF header:

.. code-block:: text

   flow, every corner           *C_UNIT 1 PF     *R_UNIT 1 OHM
   sign-off slow_1p08V_125C     *C_UNIT 1.12 PF  *R_UNIT 1 OHM
   sign-off fast_1p32V_m40C     *C_UNIT 0.88 PF  *R_UNIT 1 OHM

That scale is the whole difference. On the worst FFT path every wire carries
12% more capacitance in sign-off (78.6 against 70.9 fF on ``x_re_q[8]/Q``,
98.1 against 87.9 fF on ``_174088_/X``), and the 0.385 ns adds up as follows.

.. list-table:: Worst setup path, ``x_re_q[8]`` to ``product_im[13]``, func, slow
   :header-rows: 1

   * - Part
     - Sign-off minus flow (ns)
   * - data path, flop output to D
     - +0.377 (``_174088_`` xor2_1 +0.097, ``fanout5306`` buf_1 +0.054,
       ``_129370_`` inv_2 +0.048, launch flop +0.036, the rest +0.142)
   * - launch clock, pad to flop
     - +0.084
   * - capture clock
     - +0.072 (credited)
   * - reconvergence pessimism, setup time
     - +0.005 credited, +0.000
   * - slack
     - -0.385 (-0.838 against -0.453)

We checked the other candidates and found them equal in both sessions. Both
read the same SDC, so uncertainty (0.25 ns setup, 0.05 ns hold), the 5% cell
and net derates, the ``sg13g2_buf_4`` driver with a 1.2 ns edge on every input
(``clk_core (in)`` 0.3393 ns in both reports) and the 10 pF load are the same.
Both run on-chip variation with propagated clocks, recovery and removal, and
gated-clock checks (the timer's defaults, which sign-off also sets). Both
read the platform's cell Liberty and the kit's SRAM views, the fast one at
-55 C. The pad Liberty differs in file (the flow reads the platform's copy,
sign-off the kit's) but only by ``dont_use`` flags, one table template and an
analog pad that the chip does not use. Generated clocks get their latency
from one corner in both, because both load one corner a session.

Fix
---

``flow/signoff_timing.tcl`` holds ``read_signoff_spef SPEF CORNER``, which
writes a copy of the flow's SPEF with the capacitance unit scaled by 1.12
(slow) or 0.88 (fast) and reads it, and sets the analysis as sign-off does.
With it the flow session gives exactly sign-off's slack at every endpoint.

.. list-table:: Ten worst setup endpoints, func, slow corner (ns)
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow before
     - Flow with ``read_signoff_spef``
   * - ``u_fft.u_cmul.product_im[13]/D``
     - -0.838
     - -0.453
     - -0.838
   * - ``g_ch[0].u_dec.acc_high[31]/D``
     - -0.507
     - -0.218
     - -0.507
   * - ``g_ch[0].u_dec.acc_high[15]/D``
     - -0.504
     - -0.215
     - -0.504
   * - ``clock_gate_clone_728/GATE``
     - -0.477
     - 0.136
     - -0.477
   * - ``clock_gate_clone_729/GATE``
     - -0.470
     - 0.143
     - -0.470
   * - ``clock_gate_clone_716/GATE``
     - -0.468
     - 0.145
     - -0.468
   * - ``clock_gate_clone_719/GATE``
     - -0.467
     - 0.146
     - -0.467
   * - ``clock_gate_clone_720/GATE``
     - -0.464
     - 0.149
     - -0.464
   * - ``g_ch[0].u_dec.acc_high[127]/D``
     - -0.438
     - -0.148
     - -0.438
   * - ``g_ch[0].u_dec.acc_high[95]/D``
     - -0.403
     - -0.113
     - -0.403

The clock-gate enables from ``u_fft.rd_ch[1]`` run on long wires and move by
0.61 ns, so the flow did not show them among its worst endpoints at all.

.. list-table:: Worst hold and removal by class (ns)
   :header-rows: 1

   * - Mode, corner
     - Class
     - Worst endpoint
     - Sign-off
     - Flow before
     - Flow with fix
   * - func, fast
     - register to register
     - ``u_frame_fifo.ack_seen/D``
     - 0.041
     - 0.036
     - 0.041
   * - func, fast
     - input port (hold)
     - ``ring_en`` to ``u_reg_ring.shifted/D``
     - 0.406
     - 0.433
     - 0.406
   * - func, fast
     - input port (removal)
     - ``rst_n`` to ``u_core_reset.u_sync.stage2/RESET_B``
     - 0.021
     - 0.015
     - 0.021
   * - func, fast
     - into SRAM pins
     - ``u_mem_b.din_q[26]`` to ``u_mem_a`` ``A_DIN[26]``
     - -0.045
     - -0.022
     - -0.045
   * - func, fast
     - output port
     - ``ring_out``
     - 2.419
     - 2.464
     - 2.419
   * - shift, slow
     - removal
     - ``rst_n`` to ``u_smp_capture.fifo_wr[3]/RESET_B``
     - -0.571
     - -0.610
     - -0.571
   * - shift, fast
     - removal
     - ``rst_n`` to ``u_smp_capture.fifo_wr[3]/RESET_B``
     - -0.388
     - -0.372
     - -0.388

Over all endpoints (56,136 in func and 56,196 in shift, setup and hold
sides), the flow minus sign-off before the fix was +0.121 ns median and up to
+0.613 ns on setup at the slow corner, and -0.048 ns median on setup at the
fast corner. With the fix the largest difference is 0.0000 ns at the four
decimals both tools print, in both modes at both corners.

Pre-route wire RC
-----------------

The platform's per-micron values put 2.07 ohm/um on signal wires and 2.0 ohm
on a via. The routed chip has about 0.44 ohm/um on every layer and 20 ohm a
cut (the technology LEF's value, which the extractor uses). We fitted
resistance and capacitance per layer, and resistance per cut, by least
squares over the 38,850 nets of at least 10 um that lie on Metal2 to Metal5,
from the routed wires of ``final.odb`` against the slow corner as sign-off
reads it (capacitance times 1.12)::

  ODB=build/fluke_rx/final.odb SPEF=<slow-corner SPEF> OUT=flow/wire_rc.tcl \
    openroad -python -no_init -exit scripts/fit_wire_rc.py

.. list-table:: Fitted wire RC (slow corner)
   :header-rows: 1

   * - Layer
     - ohm/um
     - fF/um
     - Platform ohm/um
     - Platform fF/um
   * - Metal2
     - 0.439
     - 0.163
     - 2.535
     - 0.169
   * - Metal3
     - 0.441
     - 0.180
     - 1.543
     - 0.183
   * - Metal4
     - 0.432
     - 0.153
     - 0.631
     - 0.166
   * - Metal5
     - 0.440
     - 0.162
     - 0.684
     - 0.086
   * - signal average (Metal2 31%, Metal3 38%, Metal4 22%, Metal5 10%)
     - 0.439
     - 0.167
     - 2.073
     - 0.173
   * - clock average (Metal2 36%, Metal3 44%, Metal4 16%, Metal5 4%)
     - 0.439
     - 0.169
     - 2.486
     - 0.145
   * - Via1 to Via4, per cut
     - 20.1 ohm
     -
     - 2.0 ohm
     -

Resistance fits to 0.8% rms per net, capacitance to 17% (coupling varies with
the neighbours). Metal1 carries no routed wire here and gets no value. The
averages leave vias out. Spread over the wire they would give 3.6 ohm/um,
because short nets carry about 28 cuts per 100 um, and that variant put the
wire delay of long nets at four to six times the extracted one.

.. list-table:: Estimates against extraction, slow corner, func (stage is the
   driver's input to its farthest load, ns; R in ohm and C in fF are the nets' totals)
   :header-rows: 1

   * - Net (driver, routed length)
     - Extracted R, C, stage
     - Placement, platform
     - Placement, fitted
     - Global route, platform
     - Global route, fitted
   * - ``core_rst_n`` (``rst_n_pad_buffer2``, 2,029 um)
     - 1247, 263, 0.350
     - 4213, 351, 0.849
     - 1029, 339, 0.420
     - 1549, 273, 0.391
     - 1398, 326, 0.403
   * - ``net1601`` (``fanout1601``, 1,448 um)
     - 1179, 166, 0.609
     - 2994, 249, 0.960
     - 810, 241, 0.783
     - 1362, 155, 0.596
     - 1253, 241, 0.794
   * - ``net5113`` (``wire5113``, 2,056 um)
     - 1808, 301, 0.602
     - 4283, 356, 0.870
     - 1103, 344, 0.586
     - 1607, 241, 0.564
     - 1833, 333, 0.623
   * - ``net5111`` (``wire5111``, 1,983 um)
     - 1516, 400, 0.626
     - 4111, 342, 0.773
     - 1007, 331, 0.527
     - 1506, 229, 0.481
     - 1576, 320, 0.537
   * - ``net5112`` (``wire5112``, 1,916 um)
     - 1636, 379, 0.644
     - 3951, 329, 0.764
     - 973, 318, 0.522
     - 1733, 243, 0.539
     - 1785, 314, 0.578
   * - ``clk_core_trunk_net14526`` (1,114 um)
     - 1069, 145, 0.232
     - 1327, 154, 0.253
     - 293, 180, 0.192
     - 1122, 189, 0.263
     - 497, 184, 0.201
   * - ``_094972_`` (``_174088_``, FFT path, 400 um)
     - 417, 96, 1.076
     - 648, 54, 0.679
     - 176, 52, 0.653
     - 303, 61, 0.744
     - 417, 63, 0.768
   * - ``net15482`` (hold cell to SRAM ``A_ADDR[2]``, 640 um)
     - 462, 177, 1.469
     - 599, 50, 0.879
     - 166, 48, 0.862
     - 464, 76, 0.999
     - 504, 103, 1.126

On the hold stage's database (before routing, shift mode, slow corner) the
removal check from ``rst_n`` to ``u_smp_capture.fifo_wr[3]`` reads +0.132 ns
with the platform RC, which is why the hold stage left it, and -0.408 ns with
the fitted RC. Sign-off reads -0.571 ns once routed. The ``fanout6511`` stage,
which carries the long ``core_rst_n`` wire, is 1.000 ns with the platform RC,
0.469 ns fitted and 0.498 ns extracted.

What remains
------------

- With the fitted RC, placement estimates still read long nets 0.05 to
  0.12 ns faster than extraction (vias on the trunk and detours). Global-route
  estimates with the fitted per-layer values and cuts come closest.
- Capacitance of nets that run beside the SRAMs is far above any estimate
  (``net15482``: 177 fF extracted, 48 to 103 fF estimated), which is where the
  address-pin slew misses come from. The fit does not capture it.
- The FFT path's ``_174088_`` net has 96 fF extracted against 52 to 63 fF
  estimated, mostly coupling.
- ``flow/wire_rc.tcl`` holds the slow corner. At the fast corner sign-off's
  wire capacitance is 0.88/1.12 of it, so pre-route hold at the fast corner
  sees 27% more wire capacitance than sign-off.
- Only the database of 5b7e9e7 was fitted. No flow stage has yet run with the
  fitted RC or with ``read_signoff_spef``, so the stages' own results with
  them are not known.
