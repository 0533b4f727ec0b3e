# Fluke-RX, one flat level with its pad ring, from the statement of work.
kind = "block"
kit = "ihp-sg13g2"

# Planned 31,000 cells; the bar is twice that, since synthesis settings alone move the count.
cells = 62000

[limits]
# 24 mV (2%) per rail at 1.25 times virus power, so 1.6% at the virus power that is simulated.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
workload = "test=virus"

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_port"
modes = ["func"]
period_ns = 33.9
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "clk_out"
modes = ["func"]
period_ns = 33.9
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 101.7
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Port budgets in the functional mode, at the pins
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
against = "pin"

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]
against = "pin"

# Throughput at full load and offset-estimate latency, from the bench
[[goal]]
figure = "bench_cycles_per_word"
max = 12.0

[[goal]]
figure = "bench_max_offset_latency_cycles"
max = 6000

# Outline at RTL freeze: a square die whose core holds the frozen netlist at 53%
# starting utilization (2,531 um on a side), as the pad ring needs no more
[[goal]]
figure = "die_area_um2"
max = 6406000
