# Fluke-RX margins and board environment, shared by every mode

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Fanout
# The kit's cells are characterized for a fanout of eight.
set_max_fanout 8 [current_design]

# Board
# Every input, clocks too, is driven by a four-times buffer that itself sees a
# 1.2 ns edge, and every output drives 10 pF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 1.2 -input_transition_fall 1.2 [all_inputs]
set_load 10.0 [all_outputs]
