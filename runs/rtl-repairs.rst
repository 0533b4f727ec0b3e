RTL repairs after release 1.2
=============================

Release 1.2 carries the RTL of commit ea7f7fd. Runs of the bench against the
specification found seven faults in it, listed below with their causes, the
mends and the tests that show them. Each test was run on ea7f7fd's RTL
(``RTL_FILES`` pointing at a copy of it, since the top-level ports are
unchanged) and fails there, and passes on the repaired RTL. The layout of
the repaired RTL has a trial (below); its ``make signoff`` run from a clean
clone has not been made.

The repairs
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Fault
     - Cause
     - Mend
     - Test
   * - A channel stays in the chip-phase search for good after a search is
       cut by a disable, a BIST hold or a ``chip_len`` write
     - ``matched_filter`` counted search passes across a cut and timed the
       search with the live ``chip_len``, while ``acq_ctrl`` ended it on its
       own count with the chip length latched at the estimate
     - ``acq_ctrl`` hands its latched chip length to the matched filter
       (``search_chip_len``), which clears the channel's pass count at the
       NCO load and ends the search alone
     - ``+test=search``; demod unit case ``cut``
   * - The estimate lands about D/2 bins off at ``chip_len`` 6, 7, 9 and 10
     - the preamble's lines lie 512 / ``chip_len`` bins apart, so single bins
       lose up to 36% of a line and the carrier line wins the pair
     - each line is measured over the two bins it falls between (larger plus
       half the smaller), ``line_spacing`` = 512 / ``chip_len`` rounded, odd
       values allowed, a ``tone_step`` range stated for each ``chip_len``
     - ``+test=chip_len``; FFT unit cases ``chip6``, ``chip7``, ``chip9``,
       ``chip10``, ``chip6wide``, ``chip9narrow``, ``chip10narrow``
   * - A disabled channel fills ``fifo_overflow``, and an enabled channel
       arms at once on old samples
     - the CDC FIFO's read side kept taking the channel's words into a
       decimator stopped by its clock gate, and the fill count was cleared
       only by a hold
     - the read side discards a disabled channel's words; a register on
       ``clk_core`` sees the enable rise and the buffer clears its fill count
       at the first gated edge after it
     - ``+test=disable``
   * - Frames lost in a BIST flush of the frame FIFO are counted
     - the framer counted every commit it served, while the FIFO ignored
       commits for slots that the flush freed
     - the frame FIFO tells the framer which slots are still kept
       (``ff_slot_kept``), and a frame whose slot was lost is counted nowhere
     - ``+test=flush``; back unit runs ``frame_hold_early`` and
       ``frame_hold_late``
   * - ``mbist_busy`` reads 0 in a core reset that ended a BIST run
     - the BIST unit's busy term reads the inverse of ``mbist_run`` in reset
     - the status field is ``mbist_busy`` or ``core_reset_taken``
     - ``+test=flush``
   * - A core reset changes ``out_data`` two or four core cycles after a
       rising edge of ``clk_out``
     - the sequencer took the reset in any cycle with the port idle
     - the reset is taken only in the core cycle that ends with a rising
       edge of ``clk_port``
     - ``+test=flush`` (one divider phase); front unit ``tb_clk_rst`` (eight
       request phases)
   * - A soft reset's assertion reaches the CDC FIFO pointers, the clock-gate
       latches, the status snapshot and ``port_idle`` through clear-to-Q
       arcs that static timing leaves out
     - their enables were built from flops that the soft reset clears
     - flush terms from sequencer registers (``core_flush``, ``smp_flush``,
       ``core_clearing``) mask those enables from the edge that asserts the
       reset, and ``port_idle`` is masked while the reset is taken
     - ``scripts/soft_reset_paths.py`` (in CI); front unit ``soft_reset``

The sign-off crossing list now names ``rd_bin[3]``, ``setting[0]`` and
``setting[1]`` where it named the whole buses, since its reason covers only
those bits. Sign-off's crossing check has not yet read a netlist of the
repaired RTL.

What the tests printed
----------------------

On ea7f7fd's RTL, from the runs as committed::

  search:   BENCH FAIL channel 1 reads state 2 after its enable
            BENCH FAIL status chan_state[2] after the chip_len change is 4, expected 5
            BENCH FAIL no frame from channel 1
            BENCH FAIL no frame from channel 0
  chip_len: BENCH FAIL channel 0 estimate 3086, model 747 (trigger at sample 531)
            BENCH FAIL chip_len 7 channel 0 estimate 3086 is 2339/64 bin from the burst's offset
            (the same for channels 1, 2 and 3)
            BENCH FAIL no frame from channel 0 (and from channels 1, 2 and 3)
  disable:  BENCH FAIL chan_state[0] is 1 4 samples after the enable, expected 0 up to 512
            BENCH FAIL status fifo_overflow after the refill is 255, expected 0
            BENCH FAIL no frame from channel 0
  flush:    BENCH FAIL status frames_ok after the flush is 4, expected 0
            BENCH FAIL port changed from valid 0 last 0 data a5 to 0 0 00 2 core cycles after a rising edge of clk_out
            BENCH FAIL mbist_busy reads 0 while the core is held in soft reset after a BIST start
  soft_reset_paths: FAIL soft_reset_paths: 126 paths
  FFT unit bench: 22 passed, 10 failed (for example chip7: FAIL offset -1570, model 748)
  demod unit case cut: MISMATCH search #0: got 00000000000000000012 expected 00000000000000000045

On the repaired RTL every run and unit bench passes: the eleven bench runs,
front 19, acq 32, demod 10 and back 18, and ``soft_reset_paths`` with no
path over 166 destinations.

Each cause is also planted back in a copy of the project as a sign-off fault
(``[[fault]]`` in signoff/fluke_rx.toml, patches in tests/faults/), which the
named bench run or ``soft_reset_paths`` must catch in every full sign-off
run. The first forms of three faults were not caught (``signoff run --only
faults`` on 76f3fcd, 6 of 9): the FIFO fault was masked by the flush term it
left in place, the search fault kept the repaired ``acq_ctrl`` and so was not
the cause, and the estimator fault (each line on its larger bin) chose the
same pairs as the two-bin measure at the run's offsets. The FIFO and search
faults now put back the causes themselves, the estimator fault measures each
line on one bin with the pair D apart, and the ``chip_len`` run moved two of
its four bursts to -4.5 and +10.5 kHz, where the reference model's
single-bin search picks the carrier line. There the fault fails the run, and ``signoff run --only faults`` on 5d12446
caught all nine faults (9 of 9 items, 483 s)::

  BENCH FAIL channel 1 estimate 1381, model -960 (trigger at sample 546)
  BENCH FAIL channel 2 estimate 4581, model 2240 (trigger at sample 561)
  BENCH FAIL no frame from channel 1
  BENCH FAIL no frame from channel 2


Bench run lengths
-----------------

Sign-off's gate-level check repeats every bench run on two netlists from four
starts, at about 10 us of simulated time a second, and in release 1.2 it was
the last check to end, 8,013 s into the run. The new runs were therefore cut to what their
checks need: ``search`` from 24.8 to 16.6 ms simulated, ``disable`` from 16.8
to 13.8, ``flush`` from 34.6 to 22.9 (6-byte bursts instead of 20-byte), and
``chip_len`` from 55.3 to 12.4 (one round at ``chip_len`` 7, the other chip
lengths being held in the FFT unit bench). Together they add about 66 ms to
the eleven runs, against about 84 ms for the seven before, so the gate-level
check will take longer in the next sign-off run.

Mutants
-------

The RTL changes draw a new set of mutants. CI of 84c55a1 caught 25 of the
30 in the draw over all modules (83.3%, against 85%) and 14 of the 20 in
control logic. Of the five survivors over all modules, we found no way to show
three at a port, by reasoning rather than by a run: a clock gate's test
enable inverted (the gate is then always open in func, which costs only
power), ``~core_run`` dropped from the gates' reset term (in the bench's
starts the gated flops are reset through their clear pins on the falling
``rst_n``) and ``cfg_ack`` without a reset (the handshake then resends the
reset configuration once). Mutant 20, a Booth digit of the Viterbi's
``imag * cos`` product lost, changes the branch metrics by less than the
bursts' margins, and it stays a survivor with no better test yet. Mutant 15 inverts bit 5 of an
imaginary partial sum in the FFT's complex multiplier, a change of one LSB
in about one product in eight. The ``estimate`` run now sends two of its
four pulses at amplitude 80, about the least that moves the RSSI, so their
bins are small and such an error moves the estimate::

  mutant 15, +test=estimate: BENCH FAIL channel 2 estimate -2335, model -2657 (trigger at sample 538)
                             BENCH FAIL channel 3 estimate -2673, model -2336 (trigger at sample 546)
  no mutant:                 channel 2 estimate -2657 matches the model (trigger at sample 538)
                             BENCH PASS

Shift skew before the clock rounds
----------------------------------

The first release run of 1.3 failed the shift skew (0.718 ns), and its ECO
stage had 0.667 ns of shift skew before any clock round, with the ring
tree's leaves earliest. In the shift mode the sample, ring and port trees
hang on their clock muxes' shift inputs, which the tree stage balances on
mean latency at placement, and routing leaves the ring tree early. The shift
clock round now first moves a muxed tree that holds the group's earliest
leaf: a buffer on its mux's shift input (A1) delays that tree in the shift
mode alone, since the functional mode selects the other input. It keeps the
cell that lowers the skew most without raising the latest leaf, then the
existing resizes run, then the mux step once more.

Trials on the routed database of 2bbba18 (this machine's rebuild, route
stage, extracted), each followed by the round's own routing and a new
extraction, read by ``scripts/clock_insertion.tcl`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - Database
     - Shift skew
     - Func skew
     - Insertion
     - Shift round's own estimate
   * - route stage, before any round
     - 0.635 ns
     -
     - 3.455 ns
     -
   * - first form (buf_8 on the ring mux's A1, 4 resizes)
     - 0.592 ns
     -
     - 3.484 ns
     - 0.569 ns
   * - commit of this record (dlygate4sd1_1 on the ring mux's A1, buf_4 on
       the sample mux's A1, 4 resizes)
     - 0.558 ns
     - 0.558 ns
     - 3.484 ns
     - 0.558 ns

The latest leaf moved from 3.455 to 3.484 ns in both trials, although no
cell on its path changed. Every round routes the clock trunk's nets again,
because they carry a non-default rule, and that move is the trunk's. The
insertion margin is therefore 16 ps on this layout before the further
rounds, which route the trunk again.

Layout trial of the repaired RTL
--------------------------------

A clean clone of 618bf55 (all repairs but the ``port_idle`` mask of
20991d6, which changes one gate, and with flow/clock_trim.tcl of a49e6a4)
ran ``make gds`` at ``NUM_CORES=6`` beside the other
work, so its figures are a trial and not a release. The ECO stage had not
ended when these records were written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuild of 2bbba18 (RTL of ea7f7fd)
     - Trial of the repaired RTL
   * - logic cells at synthesis (flops)
     - 63,964 (10,241)
     - 64,977 (10,354)
   * - cell area with scan flops at the floorplan
     - 1.2084 mm2
     - 1.2257 mm2
   * - die at 53% utilization
     - 2,531 um (6,405,961 um2)
     - 2,542 um (6,461,764 um2)
   * - setup at placement, slow corner
     - -0.043 ns
     - -0.104 ns
   * - global route, before and after its repair
     - -0.962 / -0.069 ns
     - -1.108 / -0.372 ns
   * - routed, extracted, before the ECO stage
     - +0.222 ns, as in the first release run of 1.3
     - -0.216 ns, 0 overflow, 0 router and 0 antenna violations
   * - after two setup rounds (rounds 3 to 5 skipped)
     -
     - +0.161 ns at the next extraction

The repaired RTL adds 1,013 logic cells, 113 of them flops (89 in the FFT's
two-bin search), and the core sized at 53% then needs a die of 2,542 um. The
specification's goal for the die is 6,406,000 um2, the outline of the RTL
frozen at ea7f7fd, and the trial's die is 0.9% over it. The release run of
the repaired RTL will fail that goal unless the die is held at 2,531 um,
which puts the starting utilization at about 53.5%.

The clock tree came out about 0.2 ns later. At the tree stage the branch
means were 3.36 to 3.38 ns against 3.17 to 3.26 ns in the rebuild, and the
latest leaf was 3.466 ns against 3.325 ns. On the database that the shift
clock round starts from (eco_5, extracted), the shift group read 3.024 to
3.638 ns, so the insertion limit of 3.5 ns is missed before any clock round,
and the round, which can only trim the skew, left 0.614 ns. The tree
builder's log gives the cause. The early tap, which feeds the port divider
and the test clock muxes two trunk stages before its end, got a path depth
of 3 where the rebuild had 2 (average sink wire 1,048 um against 818 um),
although those cells lie within about 100 um of where they were. The tree
stage then padded every other branch up to that later branch. The clock rounds
then read 3.017 to 3.629 ns in func (skew 0.612 ns), as expected from that
start.

Two tree stages were run again from the trial's scan-stitched database, on
four threads:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Early tap depth
     - Branch means
     - Latest leaf before / after the SRAM taps
   * - as in the trial
     - 3
     - 3.331 to 3.376 ns
     - 3.466 / 3.483 ns
   * - muxes moved beside the early tap buffer
     - 2
     - 3.195 to 3.287 ns
     - 3.382 ns / not read
   * - early tap left out of the tree builder's nets (the buf_16 drives its
       six pins, slew 0.124 to 0.152 ns at the slow corner)
     - 1
     - 3.128 to 3.184 ns
     - 3.252 / 3.269 ns

flow/cts.tcl now leaves the early tap out of the tree builder's nets. The
SRAM taps came out the same in both (the buffer of channel 3 again found no
tap, lead -0.011 ns). This change has been judged at the tree stage only: no
layout has been routed with it. The die question stays for the release run.

The layout and sign-off of the repaired RTL from a clean clone (0cc0413) are
recorded in signoff-0cc0413.rst.
