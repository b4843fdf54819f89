module clock_mux (
  input  logic clk_a,
  input  logic rst_a_n,
  input  logic clk_b,
  input  logic rst_b_n,
  input  logic select,
  input  logic scan_mode,
  output logic clk_out,
  output logic a_selected,
  output logic b_selected
);

  logic select_held;
  logic select_at_a;
  logic b_on_at_a;
  logic enable_a;
  logic select_at_b;
  logic a_on_at_b;
  logic enable_b;
  logic enable_b_next;
  logic output_select;
  logic clk_a_gated;
  logic clk_b_gated;

  assign select_held = select & ~scan_mode;

  // clk_a side
  sync_bit u_select_at_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (select_held),
    .q     (select_at_a)
  );

  sync_bit u_b_on_at_a (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (output_select),
    .q     (b_on_at_a)
  );

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= !select_at_a && !b_on_at_a;
    end
  end

  // clk_b side
  sync_bit u_select_at_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (select_held),
    .q     (select_at_b)
  );

  sync_bit u_a_on_at_b (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (enable_a),
    .q     (a_on_at_b)
  );

  assign enable_b_next = select_at_b && !a_on_at_b;

  // The output select rises with enable_b but falls one clk_b cycle after it,
  // once the gate has swallowed the next pulse, so it never cuts a clk_b pulse short.
  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      enable_b <= 1'b0;
      output_select <= 1'b0;
    end else begin
      enable_b <= enable_b_next;
      output_select <= enable_b_next || enable_b;
    end
  end

  // gates and output mux
  clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a),
    .test_enable (scan_mode),
    .clk_gated   (clk_a_gated)
  );

  clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .clk_gated   (clk_b_gated)
  );

  sg13g2_mux2_1 u_mux (
    .A0 (clk_a_gated),
    .A1 (clk_b_gated),
    .S  (output_select & ~scan_mode),
    .X  (clk_out)
  );

  assign a_selected = enable_a;
  assign b_selected = output_select;

endmodule
