# Fluke-RX scan shift mode

# Test inputs
# test_mode switches the sample, ring and port trees to clk_core, and scan_en
# selects the scan inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Shift clock
create_clock -name clk_core -period 50.0 [get_ports clk_core]

# clk_out forwards clk_core in shift mode for the tester, so it is a clock at
# its pin and not a strobed output.
create_generated_clock -name clk_out -source [get_ports clk_core] -divide_by 1 [get_ports clk_out]

source [file join [file dirname [info script]] fluke_rx_common.sdc]

# Tester
# The tester drives every input and strobes every output 20 ns after the rising
# edge of clk_core at the pad, within 2 ns. An input therefore changes 18 to
# 22 ns into the cycle, and an output launched at an edge must be valid 18 ns
# later and hold until 22 ns after that edge.
# The chains enter on smp_iq[3:0] and leave on out_data[3:0].
set tester_inputs [get_ports {smp_iq[*] smp_ch[*] smp_valid out_ready ring_in ring_en}]
set_input_delay -clock clk_core -max 22.0 $tester_inputs
set_input_delay -clock clk_core -min 18.0 $tester_inputs
set tester_outputs [get_ports {out_data[*] out_valid out_last ring_out}]
set_output_delay -clock clk_core -max 32.0 $tester_outputs
set_output_delay -clock clk_core -min 28.0 $tester_outputs

# The test protocol holds rst_n high from before the first shift to the last,
# so no reset edge falls in this mode.
set_case_analysis 1 [get_ports rst_n]
