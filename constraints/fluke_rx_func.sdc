# Fluke-RX functional mode

# Static test inputs
# Both pins stay low in normal operation, which selects the functional clocks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Core clock and its divided clocks
create_clock -name clk_core -period 8.474 [get_ports clk_core]

# clk_out and clk_port are the divider's two phases, clk_port one core cycle later.
# clk_port is defined on the test mux after its divider register, because the
# tree builder crashes on a generated clock at a register output.
create_generated_clock -name clk_port -source [get_ports clk_core] -edges {3 7 11} \
  [get_pins u_core.u_clk_rst.u_port_mux.u_mux/X]
create_generated_clock -name clk_out -source [get_ports clk_core] -edges {1 5 9} \
  [get_ports clk_out]

# Asynchronous clocks
create_clock -name clk_smp -period 101.7 [get_ports clk_smp]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

source [file join [file dirname [info script]] fluke_rx_common.sdc]

# Sample port, at the pins
set sample_inputs [get_ports {smp_iq[*] smp_ch[*] smp_valid}]
set_input_delay -clock clk_smp -max 45.0 $sample_inputs
set_input_delay -clock clk_smp -min 0.0 $sample_inputs

# Output port, against clk_out at its pin
set port_outputs [get_ports {out_data[*] out_valid out_last}]
set_output_delay -clock clk_out -max 15.0 $port_outputs
set_output_delay -clock clk_out -min 0.0 $port_outputs
set_input_delay -clock clk_out -max 15.0 [get_ports out_ready]
set_input_delay -clock clk_out -min 0.0 [get_ports out_ready]

# Ring port
set_input_delay -clock clk_ring -max 45.0 [get_ports {ring_in ring_en}]
set_input_delay -clock clk_ring -min 0.0 [get_ports {ring_in ring_en}]
set_output_delay -clock clk_ring -max 50.0 [get_ports ring_out]
set_output_delay -clock clk_ring -min 0.0 [get_ports ring_out]

# Reset
set_input_delay -clock clk_core -max 4.0 [get_ports rst_n]
set_input_delay -clock clk_core -min 0.0 [get_ports rst_n]

# Clock-domain crossings
# Every crossing between clk_core, clk_smp and clk_ring is a two-flop synchronizer
# or a Gray-coded count or pointer. We bound each to one core period, so that the
# bits of a Gray word never skew by a cycle of either side, and drop the hold check.
foreach {launch capture} {
  clk_smp clk_core  clk_core clk_smp
  clk_ring clk_core  clk_core clk_ring
  clk_smp clk_ring  clk_ring clk_smp
} {
  set_max_delay 8.474 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
