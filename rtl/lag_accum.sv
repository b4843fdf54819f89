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
  output logic signed [TWOBIT_WIDTH-1:0] twobit_head
);

  localparam int TWOBIT_FIRST = ONEBIT_LAGS / 2 - TWOBIT_LAGS / 2;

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

  // steps of +/-1 and +/-1, 3, 9
  logic signed [ONEBIT_WIDTH-1:0] onebit_step [ONEBIT_LAGS];
  logic        [TWOBIT_WIDTH-1:0] twobit_magnitude [TWOBIT_LAGS];

  always_comb begin
    for (int j = 0; j < ONEBIT_LAGS; j++) begin
      onebit_step[j] = {{(ONEBIT_WIDTH - 1){onebit_negative[j]}}, 1'b1};
    end
  end

  always_comb begin
    for (int j = 0; j < TWOBIT_LAGS; j++) begin
      twobit_magnitude[j] = TWOBIT_WIDTH'({twobit_nine[j], 1'b0, twobit_three[j], 1'b1});
    end
  end

  // accumulators, emptied through slot 0 during a dump
  logic signed [ONEBIT_WIDTH-1:0] onebit_sum [ONEBIT_LAGS];
  logic signed [TWOBIT_WIDTH-1:0] twobit_sum [TWOBIT_LAGS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < ONEBIT_LAGS; j++) begin
        onebit_sum[j] <= '0;
      end
    end else if (onebit_shift) begin
      for (int j = 0; j < ONEBIT_LAGS - 1; j++) begin
        onebit_sum[j] <= onebit_sum[j+1];
      end
      onebit_sum[ONEBIT_LAGS-1] <= '0;
    end else if (product_valid) begin
      for (int j = 0; j < ONEBIT_LAGS; j++) begin
        onebit_sum[j] <= onebit_sum[j] + onebit_step[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TWOBIT_LAGS; j++) begin
        twobit_sum[j] <= '0;
      end
    end else if (twobit_shift) begin
      for (int j = 0; j < TWOBIT_LAGS - 1; j++) begin
        twobit_sum[j] <= twobit_sum[j+1];
      end
      twobit_sum[TWOBIT_LAGS-1] <= '0;
    end else if (product_valid) begin
      for (int j = 0; j < TWOBIT_LAGS; j++) begin
        twobit_sum[j] <= twobit_sum[j] + (twobit_magnitude[j] ^ {TWOBIT_WIDTH{twobit_negative[j]}})
                         + TWOBIT_WIDTH'(twobit_negative[j]);
      end
    end
  end

  assign onebit_head = onebit_sum[0];
  assign twobit_head = twobit_sum[0];

endmodule
