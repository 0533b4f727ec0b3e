# Fluke-RX sign-off, one flat level with its pad ring
include = "signoff/fluke_rx.limits.toml"
design = "design.json"

# The final netlist simulates at about 10 us a second, so the 28 ms recovery
# run needs 48 minutes on an idle core, and more beside the other checks; the
# gate-level runs of 4330239 stopped at 20 minutes.
patience = 5

[[mode]]
name = "func"
sdc = ["constraints/fluke_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fluke_rx_shift.sdc"]

# Corners, with the pad cells' views beside the kit's
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Board: a driver no stronger than a four-times buffer and 10 pF on every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Output pads at the board load
# The 16 mA pad's Liberty limits (about 2.6 pF and 1.2 ns) lie below the 10 pF
# that the board puts on every output, while its delay tables reach 30 pF.
[[timing.macro_pin]]
name = ["g_out_data[0].u_pad/pad", "g_out_data[1].u_pad/pad", "g_out_data[2].u_pad/pad", "g_out_data[3].u_pad/pad", "g_out_data[4].u_pad/pad", "g_out_data[5].u_pad/pad", "g_out_data[6].u_pad/pad", "g_out_data[7].u_pad/pad", "u_pad_clk_out/pad", "u_pad_out_valid/pad", "u_pad_out_last/pad", "u_pad_ring_out/pad"]
reason = "the board's 10 pF on each output pad lies inside the pad's delay tables but above its Liberty capacitance and slew limits"

# Tester budgets in scan shift: drive and strobe 20 ns after the clock edge,
# within 2 ns, in the 50 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [18.0, 22.0]
output_ns = [28.0, 32.0]

[files]
synth = "build/fluke_rx/synth.v"
odb = "build/fluke_rx/final.odb"
gds = "build/fluke_rx/fluke_rx.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan flops, chains, lockup latches and the scan-out muxes on out_data[3:0] are
# added in layout. With test_mode and scan_en low the ports behave as in the RTL.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace the synthesized flops and are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves from one test-mode clock tree to another"

# Power window of the virus run: from the first estimate, once every buffer
# is full and the FFT runs back to back
[power]
from_ns = "virus_from_ns"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_ch[*].u_fifo.rd_gray", "u_core.g_ch[*].u_fifo.wr_gray", "u_core.g_ch[*].u_fifo.rd_bin[3]", "u_core.u_clk_rst.core_run", "u_core.u_clk_rst.smp_run", "u_core.u_reg_ring.cfg_req", "u_core.u_reg_ring.cfg_ack", "u_core.u_reg_ring.st_req", "u_core.u_reg_ring.st_ack", "u_core.u_reg_ring.setting[0]", "u_core.u_reg_ring.setting[1]", "u_core.u_smp_capture.dropped_gray", "u_core.u_smp_capture.overflow_gray", "u_core.u_smp_capture.dropped[7]", "u_core.u_smp_capture.overflows[7]"]
reason = "Gray-coded FIFO pointers and counters, run states of the other side of each FIFO, the toggles of the ring's configuration and status handshakes, and the ring's soft-reset bits; synthesis merges the top bit of a binary count with the same bit of its Gray code"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clk_rst.u_ring_reset.u_sync.stage1", "u_core.u_clk_rst.u_ring_reset.u_sync.stage2", "u_core.u_clk_rst.u_smp_reset.u_sync.stage1", "u_core.u_clk_rst.u_smp_reset.u_sync.stage2"]
modes = ["func"]
reason = "the pad reset asserts every domain at once and is released through each domain's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_ring.st_snap", "u_core.u_reg_ring.cfg_hold", "u_core.g_ch[*].u_fifo.mem"]
to = ["u_core.u_reg_ring.status_copy", "u_core.u_reg_ring.cfg_core", "u_core.g_ch[*].u_dec.sample_i", "u_core.g_ch[*].u_dec.sample_q"]
reason = "status snapshot and configuration held stable while the synchronized request is in flight, and CDC FIFO words read only once the synchronized write pointer shows them"

# Faults: each puts back one cause that a bench run or an own check was
# written to catch, and that run must fail on it
[[fault]]
patch = "tests/faults/search_live_chip_len.patch"
fails = "bench:run/test=search"

[[fault]]
patch = "tests/faults/search_count_kept.patch"
fails = "bench:run/test=search"

[[fault]]
patch = "tests/faults/disable_fifo_open.patch"
fails = "bench:run/test=disable"

[[fault]]
patch = "tests/faults/disable_no_restart.patch"
fails = "bench:run/test=disable"

[[fault]]
patch = "tests/faults/flush_counted.patch"
fails = "bench:run/test=flush"

[[fault]]
patch = "tests/faults/busy_in_reset.patch"
fails = "bench:run/test=flush"

[[fault]]
patch = "tests/faults/reset_any_phase.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "fifo_cleared_enable"
patch = "tests/faults/fifo_cleared_enable.patch"
command = "python3 scripts/soft_reset_paths.py build/soft_reset_paths_fault"
says = "FAIL soft_reset_paths"

[[fault]]
patch = "tests/faults/line_single_bin.patch"
fails = "bench:run/test=chip_len"
