module scan_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Open while clk is low, so that a chain keeps its bit past the late edge of
  // the next partition's clock. The latch stays one library cell, as the
  // netlist has it.
  sg13g2_dllrq_1 u_cell (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
