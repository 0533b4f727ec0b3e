Runs
====

One row for each run of the flow that decided something. Timing is the
functional mode at the slow corner for setup and at the fast corner for
hold, in ns. Overflow is the global router's, DRC the router's own count.
The record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - c525e08
     - synthesis, N = 4 and N = 3
     -
     -
     -
     -
     -
     - 82,863 and 74,021 logic cells
     - trial-synthesis.rst
   * - 1a9ea8b
     - synthesis, N = 4 and N = 3
     -
     -
     -
     -
     -
     - 62,424 and 54,115 logic cells
     - trial-synthesis.rst
   * - f7be494
     - detailed placement
     - -0.355
     - -2.09
     - -0.232 (before the tree)
     -
     -
     - 52.89% at the floorplan, 56.05% placed, die 2520 um
     - placement.rst
   * - working tree between 5e8421a and 1a9ea8b
     - routed, filled, sealed GDS
     - -0.516
     - -6.33
     - -0.030 (port inputs aside)
     - 0
     - 0 router; density misses in the deck
     - die 2520 um
     - first-full-pass.rst
   * - c8495e6
     - routed, final views (make gds from a clean checkout)
     - -0.477
     - -5.83
     - -0.034 (port inputs aside)
     - 0
     - 0 router, 0 antenna
     - 56.05% placed, die 2520 um
     - rebuild-c8495e6.rst
   * - 455b496
     - make signoff, stopped in DRC and gate-level simulation
     - -0.569
     - -18.34
     - -0.33 (shift)
     - 0
     - 0 router, 2 antenna
     - die 2520 um
     - signoff-455b496.rst
   * - e834aec
     - clock tree (stopped)
     - -0.609 placed
     - -9.96
     - 
     - 
     - 
     - 56.01% placed
     - fft-pipeline.rst, clock-gate-clones.rst
   * - 4330239
     - make signoff, verdict SIGNOFF FAIL
     - -0.615
     - -5.70
     - -0.12 (shift)
     - 0
     - 0 router, 3 antenna; kit deck pass
     - 52.97% at the floorplan, die 2531 um
     - release-4330239.rst
   * - 16d727c
     - make gds
     - -0.453 (flow)
     - -1.57
     - -0.060
     - 0
     - 0 router, 0 antenna
     - die 2531 um
     - release-4330239.rst
   * - 6566784
     - make signoff, verdict SIGNOFF OPEN
     - -0.838
     - -11.04
     - -0.045 (func), -0.571 (shift removal)
     - 0
     - 0 router, 0 antenna; kit deck pass
     - 52.97% at the floorplan, die 2531 um
     - release-6566784.rst
   * - 5b7e9e7
     - make gds (rebuild of 6566784's layout); sign-off timing, power and IR
     - -0.838
     - -11.04
     - -0.045 (func)
     - 0
     - 0 router, 0 antenna
     - die 2531 um
     - correlation.rst, ir-hotspots.rst
   * - 1d236a2 with eco.tcl of 6760564
     - make gds with the ECO stage; partial sign-off (closure trial 1)
     - -0.445
     - -0.65
     - 0.053 (func and shift)
     - 0
     - 0 router, 0 antenna
     - die 2531 um
     - closure-trial-1.rst
   * - 69ce537 (flow of e3a681e)
     - make gds with the new grid; partial sign-off (closure trial 2)
     - -0.598
     - -0.93
     - 0.051 (func and shift)
     - 0
     - 0 router, 0 antenna
     - die 2531 um
     - closure-trial-2.rst
   * - 9f18d23 (flow of 3c15911)
     - release 1.0: make signoff from a clean clone, with the ECO stage's long-net buffering
     - -0.042
     - -0.04
     - 0.051 (func and shift)
     - 0
     - 0 router, 0 antenna; DRC and LVS pass
     - die 2531 um
     - release-1.0.rst
   * - 3722a1d (flow of 52b6006)
     - release 1.1: make signoff on release 1.0's routed database, with the ECO stage's wider long-stage search, further rounds and antenna diodes
     - +0.061
     - 0
     - 0.050 (func and shift)
     - 0
     - 0 router, 0 antenna; DRC and LVS pass; strict antenna check 0 markers
     - die 2531 um
     - release-1.1.rst, eco.rst
   * - 8106a67 (flow of f22e704)
     - ECO rounds 6 to 11 with the clock rounds, on a copy of release 1.1's round-5 database, then the final stage
     - +0.061 (flow)
     - 0
     - 0.050 (flow)
     - 0
     - 0 router, 0 antenna
     - die 2531 um
     - clock-trim.rst
   * - b422c0e, cts.tcl changed for the trial
     - early SRAM clock tap: tree and hold from release 1.1's scan-stitched database, not routed
     - -0.076 (estimated)
     -
     -
     -
     -
     - die 2531 um
     - sram-inputs.rst
   * - b422c0e, cts.tcl changed for the trial
     - early SRAM clock tap: tree to the final database, beside release 1.2; clock limits missed (3.611 ns, skew 0.806 ns)
     - +0.226 (flow, as edited)
     - 0
     - 0.051 (flow)
     - 0
     - 0 router, 0 antenna
     - die 2531 um
     - sram-inputs.rst
   * - b422c0e (flow of f22e704)
     - release 1.2: make signoff from a clean clone, with the ECO stage's clock rounds
     - +0.061
     - 0
     - 0.050 (func and shift)
     - 0
     - 0 router, 0 antenna; DRC and LVS pass; strict antenna check 0 markers; clock insertion and skew pass
     - die 2531 um
     - release-1.2.rst, eco.rst
   * - b422c0e
     - rebuild of release 1.2 to the final database for the baseline by class (``make gds``, clean clone); ECO rounds differ from the release record from round 1 on
     - -0.736 routed, before the ECO stage
     - -7.898
     - 0.196 (flow, routed)
     - 0
     - 0 router, 0 antenna
     - 1,467,382 um2 of standard cells
     - recovery.rst
   * - d27938f, trials A to D on scratch copies
     - SRAM clock taps and tree clusters: tree and hold from release 1.2's scan-stitched database, not routed
     -
     -
     -
     -
     -
     - 454 delay cells on SRAM inputs (D)
     - recovery.rst
   * - d27938f, regions set for the trial
     - placement regions for the FFT and burst buffers (attempt 1) and for the burst buffers alone (attempt 3), judged at global route
     - -1.242 placed (1); -1.83 at global route (3)
     - -41.4 placed (1); -186.5 (3)
     -
     - not converged (1), 0 (3)
     -
     - die 2531 um
     - recovery.rst
   * - d27938f, before its last edits (trial C with buffering at global route)
     - routed trial from trial C's hold database, then the ECO stage
     - +0.265 routed, before the ECO stage
     - 0
     - 0.180 (flow, routed)
     - 0
     - 0 router, 0 antenna
     - 1,444,438 um2 of standard cells; 494 delay cells on SRAM inputs; skew 0.605 ns; 79.989 mW (sign-off power alone)
     - recovery.rst
   * - 0278d81 (first release run of 1.3, clean clone)
     - sign-off and own checks
     - +0.222 routed, before the ECO stage; +0.264 in sign-off
     - 0
     - 0.050 (sign-off)
     - 0
     - 0 router, 0 antenna
     - 1,442,530 um2; 458 delay cells on SRAM inputs; 80.05 mW; clock insertion 3.544 ns and skew 0.616 / 0.718 ns (fail)
     - release-1.3-run1.rst
   * - 7414a53 (copy of that run's ECO stage from eco_5)
     - ECO stage
     -
     -
     -
     -
     - 0 router, 0 antenna
     - func insertion 3.496 ns, skew 0.568 ns; shift skew 0.675 ns (fail)
     - release-1.3-run1.rst
   * - 2bbba18 (rebuild on this machine)
     - route, then trials of the shift clock round on its database
     - +0.222 (routed, extracted)
     - 0
     - 0.168
     - 0
     - 0 router, 0 antenna
     - shift skew 0.635 ns at route; after the round of a49e6a4 0.558 ns, func 0.558 ns, insertion 3.484 ns
     - rtl-repairs.rst
   * - 618bf55 with clock_trim.tcl of a49e6a4 (repaired RTL, trial)
     - ECO stage, round 6 of 11 when recorded
     - -0.216 routed; +0.161 after two setup rounds
     - 0
     - 0.164
     - 0
     - 0 router, 0 antenna
     - 64,977 logic cells, die 2,542 um (goal 2,531 um); shift insertion 3.638 ns before the clock rounds (fail)
     - rtl-repairs.rst
   * - 0cc0413 (repaired RTL, clean clone)
     - make signoff: sign-off (verdict not given at landing; gate-level runs still going) and own checks
     - -0.356 routed, before the ECO stage; +0.160 in sign-off
     - 0
     - 0.050 (sign-off)
     - 0
     - 0 router, 0 antenna; DRC and LVS pass; strict antenna check 0 markers
     - die 2,531 um at 53.37%; 64,599 logic cells; 473 delay cells on SRAM inputs; clock insertion 3.413 ns, skew 0.564 ns; clock-pin slew 192 ps at four pins (fail)
     - signoff-0cc0413.rst
   * - 61f9ad2 (copy of the 0cc0413 build from its routed database)
     - ECO stage with the register masters barred, stopped in round 6
     - +0.201 after round 1, +0.189 after round 2 (extracted)
     - 0
     - 0.096 (flow, before the hold rounds)
     -
     - 0 router, 0 antenna in rounds 1 and 2
     - farthest register 54.9 um from its clock-gate clone (111.4 um in the build)
     - signoff-0cc0413.rst
   * - 3f019c0 (tone-range repairs, clean clone)
     - detailed routing, stopped when 21fdee1 followed
     - -1.082 at global route, -0.140 after its repair
     -
     -
     - 0
     -
     - 53.53% at the floorplan
     - rtl-tone-range.rst
   * - ec0a66d (flow stages built at 21fdee1, clean clone)
     - make signoff: sign-off (stopped before its verdict; gate-level runs, RTL and mutant checks had not ended) and own checks
     - +0.162 routed, before the ECO stage; +0.228 in sign-off
     - 0
     - 0.049 (sign-off)
     - 0
     - 0 router, 0 antenna; LVS pass; strict antenna check 0 markers
     - die 2,531 um at 53.61%; 65,516 logic cells; 549 delay cells on SRAM inputs; clock insertion 3.436 ns, skew 0.560 ns; clock-pin slew 171 ps at one pin (fail)
     - signoff-ec0a66d.rst
   * - a5e1c60 (copy of the ec0a66d build from its eco_5 database)
     - ECO stage's clock, setup and hold rounds 6 to 11
     - +0.228 (flow, after the clock rounds)
     - 0
     - 0.051 (flow)
     -
     - 0 router, 0 antenna in every round that routed
     - worst clock pin 138 ps at the typical corner (171 ps on the build); insertion 3.424 ns, skew 0.554 ns
     - signoff-ec0a66d.rst
   * - 4158566 (ECO stage and later rebuilt with a5e1c60 in the clone of ec0a66d)
     - make signoff: SIGNOFF FAIL on mutants (24 of 30) and faults (one patch did not apply), routing on its tool: row, 26 checks pass; own checks pass
     - +0.228 (sign-off)
     - 0
     - 0.051 (sign-off)
     - 0
     - 0 router, 0 antenna; LVS pass; strict antenna check 0 markers
     - clocks pass (19 of 19); DRC 0; gate-level runs pass; clock insertion 3.424 ns, skew 0.554 ns; 553 delay cells on SRAM inputs; IR drop 5.40 / 5.05 mV; 81.05 mW
     - signoff-4158566.rst
   * - d6312d0 (CI, fresh clone, empty HOME, four cores)
     - .ci/run: bench, coverage and mutants, tone_range runs, flow to placement, early sign-off
     -
     -
     -
     -
     -
     - 5 of 5 steps pass; mutants 27 of 30 (all), 14 of 20 (control); 2,790 s
     - mutants.rst
   * - 6fb24ce (CI, fresh clone, empty HOME, eight cores)
     - .ci/run: bench, coverage, mutants and faults, tone_range runs, flow to placement, early sign-off
     -
     -
     -
     -
     -
     - 5 of 5 steps pass; mutants 27 of 30 (all), 14 of 20 (control); faults 9 of 9; 1,501 s
     - signoff-4158566.rst
   * - d772e2d (make signoff in the clone of 4158566; no flow input changed, the bench of d6312d0)
     - make signoff: SIGNOFF OPEN, routing on its tool: row the only open item, 28 checks pass; own checks pass
     - +0.228 (sign-off)
     - 0
     - 0.051 (sign-off)
     - 0
     - 0 router, 0 antenna; LVS pass; strict antenna check 0 markers
     - mutants 27 of 30 and 14 of 20; faults 9 of 9; gate-level runs 24 of 24; DRC 0; IR drop 5.40 / 5.05 mV; 81.05 mW
     - signoff-d772e2d.rst
   * - 93ba33d (CI, fresh clone, empty HOME, eight cores)
     - .ci/run: bench, coverage, mutants and faults, tone_range runs, flow to placement, early sign-off
     -
     -
     -
     -
     -
     - 5 of 5 steps pass; mutants 27 of 30 (all), 14 of 20 (control); faults 9 of 9; 1,613 s
     - signoff-d772e2d.rst
