module lag_accum
  import calcorr_pkg::*;
#(
  parameter int ONEBIT_WIDTH = 12,
  parameter int TWOBIT_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           sample_negative,
  input  logic                           sample_large,
  input  logic                           integrate,
  input  logic [ONEBIT_LAGS-1:0]         ref_negative,
  input  logic [TWOBIT_LAGS-1:0]         ref_large,
  input  logic                           onebit_shift,
  input  logic                           twobit_shift,
  output logic signed [ONEBIT_WIDTH-1:0] onebit_head,
  output logic signed [TWOBIT_WIDTH-1:0] twobit_head,
  input  logic                           scan_en
);

  localparam int TWOBIT_FIRST = ONEBIT_LAGS / 2 - TWOBIT_LAGS / 2;

  // split points, chosen so that the upper part moves in few cycles
  localparam int ONEBIT_SPLIT = 3;
  localparam int TWOBIT_SPLIT = 5;

  // products
  logic [ONEBIT_LAGS-1:0] onebit_negative;
  logic [TWOBIT_LAGS-1:0] twobit_negative;
  logic [TWOBIT_LAGS-1:0] twobit_three;
  logic [TWOBIT_LAGS-1:0] twobit_nine;
  logic                   product_valid;

  always_ff @(posedge clk) begin
    onebit_negative <= ref_negative ^ {ONEBIT_LAGS{sample_negative}};
    twobit_negative <= ref_negative[TWOBIT_FIRST +: TWOBIT_LAGS] ^ {TWOBIT_LAGS{sample_negative}};
    twobit_three <= ref_large ^ {TWOBIT_LAGS{sample_large}};
    twobit_nine <= ref_large & {TWOBIT_LAGS{sample_large}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= integrate;
      assert (!(product_valid && (onebit_shift || twobit_shift)))
        else $error("lag_accum: accumulation during a dump");
    end
  end

  // one-bit accumulators, emptied through slot 0 during a dump
  // The upper part moves by one when the lower part carries on a positive step or borrows on a
  // negative one, and otherwise only in a dump shift.
  logic [ONEBIT_SPLIT-1:0]            onebit_lower [ONEBIT_LAGS];
  logic [ONEBIT_WIDTH-1:ONEBIT_SPLIT] onebit_upper [ONEBIT_LAGS];
  logic [ONEBIT_SPLIT-1:0]            onebit_lower_next [ONEBIT_LAGS];
  logic [ONEBIT_LAGS-1:0]             onebit_carry;
  logic [ONEBIT_LAGS-1:0]             onebit_borrow;
  logic [ONEBIT_LAGS-1:0]             onebit_upper_load;
  logic [ONEBIT_LAGS-1:0]             onebit_upper_clk;

  // The upper parts' gates are also open while the reset is asserted. An
  // upper part steps down only on a borrow, and its next value takes the
  // borrow rather than the product's sign, so that it stays still while the
  // gate is shut and the idle flops see no data transitions.
  always_comb begin
    for (int j = 0; j < ONEBIT_LAGS; j++) begin
      {onebit_carry[j], onebit_lower_next[j]} = {1'b0, onebit_lower[j]}
          + {1'b0, {(ONEBIT_SPLIT - 1){onebit_negative[j]}}, 1'b1};
      onebit_borrow[j] = onebit_negative[j] && !onebit_carry[j];
      onebit_upper_load[j] = !rst_n || (product_valid && (onebit_carry[j] ^ onebit_negative[j])) || onebit_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < ONEBIT_LAGS; j++) begin
        onebit_lower[j] <= '0;
      end
    end else if (onebit_shift) begin
      for (int j = 0; j < ONEBIT_LAGS - 1; j++) begin
        onebit_lower[j] <= onebit_lower[j+1];
      end
      onebit_lower[ONEBIT_LAGS-1] <= '0;
    end else if (product_valid) begin
      for (int j = 0; j < ONEBIT_LAGS; j++) begin
        onebit_lower[j] <= onebit_lower_next[j];
      end
    end
  end

  for (genvar j = 0; j < ONEBIT_LAGS; j++) begin : gen_onebit_upper
    logic [ONEBIT_WIDTH-1:ONEBIT_SPLIT] upper;
    logic [ONEBIT_WIDTH-1:ONEBIT_SPLIT] shifted;

    assign onebit_upper[j] = upper;

    if (j == ONEBIT_LAGS - 1) begin : gen_last
      assign shifted = '0;
    end else begin : gen_inner
      assign shifted = onebit_upper[j+1];
    end

    clock_gate u_gate_onebit_upper (
      .clk         (clk),
      .enable      (onebit_upper_load[j]),
      .test_enable (scan_en),
      .clk_gated   (onebit_upper_clk[j])
    );

    always_ff @(posedge onebit_upper_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        upper <= '0;
      end else if (onebit_shift) begin
        upper <= shifted;
      end else begin
        upper <= upper + {{(ONEBIT_WIDTH - ONEBIT_SPLIT - 1){onebit_borrow[j]}}, 1'b1};
      end
    end
  end

  // two-bit accumulators, steps of +/-1, 3 and 9 that fit the lower part
  logic [TWOBIT_SPLIT-1:0]            twobit_lower [TWOBIT_LAGS];
  logic [TWOBIT_WIDTH-1:TWOBIT_SPLIT] twobit_upper [TWOBIT_LAGS];
  logic [TWOBIT_SPLIT-1:0]            twobit_lower_next [TWOBIT_LAGS];
  logic [TWOBIT_SPLIT-1:0]            twobit_step [TWOBIT_LAGS];
  logic [TWOBIT_LAGS-1:0]             twobit_carry;
  logic [TWOBIT_LAGS-1:0]             twobit_borrow;
  logic [TWOBIT_LAGS-1:0]             twobit_upper_load;
  logic [TWOBIT_LAGS-1:0]             twobit_upper_clk;

  always_comb begin
    for (int j = 0; j < TWOBIT_LAGS; j++) begin
      twobit_step[j] = TWOBIT_SPLIT'({twobit_nine[j], 1'b0, twobit_three[j], 1'b1})
                       ^ {TWOBIT_SPLIT{twobit_negative[j]}};
      {twobit_carry[j], twobit_lower_next[j]} = {1'b0, twobit_lower[j]} + {1'b0, twobit_step[j]}
          + (TWOBIT_SPLIT + 1)'(twobit_negative[j]);
      twobit_borrow[j] = twobit_negative[j] && !twobit_carry[j];
      twobit_upper_load[j] = !rst_n || (product_valid && (twobit_carry[j] ^ twobit_negative[j])) || twobit_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TWOBIT_LAGS; j++) begin
        twobit_lower[j] <= '0;
      end
    end else if (twobit_shift) begin
      for (int j = 0; j < TWOBIT_LAGS - 1; j++) begin
        twobit_lower[j] <= twobit_lower[j+1];
      end
      twobit_lower[TWOBIT_LAGS-1] <= '0;
    end else if (product_valid) begin
      for (int j = 0; j < TWOBIT_LAGS; j++) begin
        twobit_lower[j] <= twobit_lower_next[j];
      end
    end
  end

  for (genvar j = 0; j < TWOBIT_LAGS; j++) begin : gen_twobit_upper
    logic [TWOBIT_WIDTH-1:TWOBIT_SPLIT] upper;
    logic [TWOBIT_WIDTH-1:TWOBIT_SPLIT] shifted;

    assign twobit_upper[j] = upper;

    if (j == TWOBIT_LAGS - 1) begin : gen_last
      assign shifted = '0;
    end else begin : gen_inner
      assign shifted = twobit_upper[j+1];
    end

    clock_gate u_gate_twobit_upper (
      .clk         (clk),
      .enable      (twobit_upper_load[j]),
      .test_enable (scan_en),
      .clk_gated   (twobit_upper_clk[j])
    );

    always_ff @(posedge twobit_upper_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        upper <= '0;
      end else if (twobit_shift) begin
        upper <= shifted;
      end else begin
        upper <= upper + {{(TWOBIT_WIDTH - TWOBIT_SPLIT - 1){twobit_borrow[j]}}, 1'b1};
      end
    end
  end

  assign onebit_head = {onebit_upper[0], onebit_lower[0]};
  assign twobit_head = {twobit_upper[0], twobit_lower[0]};

endmodule
