# Fluke-RX sign-off, one flat level with its pad ring
include = "signoff/fluke_rx.limits.toml"
design = "design.json"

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

# Tester budgets in scan shift, 20 ns of the 50 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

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
