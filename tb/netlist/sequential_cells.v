`timescale 1ns/10ps

// Flops and latches of the cell library, built from the kit's primitives with
// a clock-to-output delay of 0.1 ns. With zero-delay models a flop behind more
// clock buffers than its neighbour samples the neighbour's new value, and scan
// chains lose bits. The kit's own models serve every other cell.

`define CLOCK_TO_OUTPUT 0.1

module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  wire reset, state;
  not (reset, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, D, reset, 1'b0);
  buf #`CLOCK_TO_OUTPUT (Q, state);
  not #`CLOCK_TO_OUTPUT (Q_N, state);
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  wire reset, state;
  not (reset, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, D, reset, 1'b0);
  buf #`CLOCK_TO_OUTPUT (Q, state);
  not #`CLOCK_TO_OUTPUT (Q_N, state);
endmodule

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  wire reset, state;
  not (reset, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, D, reset, 1'b0);
  buf #`CLOCK_TO_OUTPUT (Q, state);
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  wire reset, state;
  not (reset, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, D, reset, 1'b0);
  buf #`CLOCK_TO_OUTPUT (Q, state);
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  wire selected, reset, state;
  ihp_mux2 (selected, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, selected, reset, 1'b0);
  buf #`CLOCK_TO_OUTPUT (Q, state);
  not #`CLOCK_TO_OUTPUT (Q_N, state);
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  wire selected, reset, state;
  ihp_mux2 (selected, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, selected, reset, 1'b0);
  buf #`CLOCK_TO_OUTPUT (Q, state);
  not #`CLOCK_TO_OUTPUT (Q_N, state);
endmodule

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire selected, reset, state;
  ihp_mux2 (selected, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, selected, reset, 1'b0);
  buf #`CLOCK_TO_OUTPUT (Q, state);
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire selected, reset, state;
  ihp_mux2 (selected, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, 1'b0, CLK, selected, reset, 1'b0);
  buf #`CLOCK_TO_OUTPUT (Q, state);
endmodule

module sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE, SET_B;
  wire selected, reset, set, state;
  ihp_mux2 (selected, D, SCD, SCE);
  not (set, SET_B);
  not (reset, RESET_B);
  ihp_dff_sr_1 (state, 1'b0, CLK, selected, set, reset, 1'b0);
  buf #`CLOCK_TO_OUTPUT (Q, state);
  not #`CLOCK_TO_OUTPUT (Q_N, state);
endmodule

module sg13g2_dlhq_1 (Q, D, GATE);
  output Q;
  input D, GATE;
  wire state;
  ihp_latch (state, 1'b0, GATE, D);
  buf #`CLOCK_TO_OUTPUT (Q, state);
endmodule

module sg13g2_dlhr_1 (Q, Q_N, D, GATE, RESET_B);
  output Q, Q_N;
  input D, GATE, RESET_B;
  wire reset, state;
  not (reset, RESET_B);
  ihp_latch_r (state, 1'b0, GATE, D, reset);
  buf #`CLOCK_TO_OUTPUT (Q, state);
  not #`CLOCK_TO_OUTPUT (Q_N, state);
endmodule

module sg13g2_dlhrq_1 (Q, D, GATE, RESET_B);
  output Q;
  input D, GATE, RESET_B;
  wire reset, state;
  not (reset, RESET_B);
  ihp_latch_r (state, 1'b0, GATE, D, reset);
  buf #`CLOCK_TO_OUTPUT (Q, state);
endmodule

module sg13g2_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);
  output Q, Q_N;
  input D, GATE_N, RESET_B;
  wire gate, reset, state;
  not (gate, GATE_N);
  not (reset, RESET_B);
  ihp_latch_r (state, 1'b0, gate, D, reset);
  buf #`CLOCK_TO_OUTPUT (Q, state);
  not #`CLOCK_TO_OUTPUT (Q_N, state);
endmodule

module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input D, GATE_N, RESET_B;
  wire gate, reset, state;
  not (gate, GATE_N);
  not (reset, RESET_B);
  ihp_latch_r (state, 1'b0, gate, D, reset);
  buf #`CLOCK_TO_OUTPUT (Q, state);
endmodule

`undef CLOCK_TO_OUTPUT
