// Lockup latch for the netlist simulations: the kit's function, as Yosys
// reads it from Liberty (renamed sg13g2_dllrq_1_function), with Q 10 ps late.
//
// The chain's lockup latch ahead of the falling-edge out_ready register opens
// on the very edge on which that register samples. In silicon the register
// samples first: sign-off's shift-mode hold check from the latch to its SCD
// pin meets with 0.13 ns at the fast corner (routed layout of 16d727c). With
// no delay the simulator lets the open latch through in the same time step,
// and the chain comes out one shift early.
`timescale 1ns/1ps
module sg13g2_dllrq_1 (D, Q, RESET_B, GATE_N);
  input D;
  output Q;
  input RESET_B;
  input GATE_N;
  wire now;

  sg13g2_dllrq_1_function u_function (.D(D), .Q(now), .RESET_B(RESET_B), .GATE_N(GATE_N));
  assign #0.01 Q = now;
endmodule
`resetall
