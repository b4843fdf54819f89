module rx_slice
  import calcorr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [5:0]             sample,
  output logic [7:0]             filtered,
  input  logic                   coef_write,
  input  logic                   thr_write,
  input  logic [31:0]            write_data,
  input  logic                   apply,
  input  logic                   revert,
  input  logic [ONEBIT_LAGS-1:0] ref_negative,
  input  logic [TWOBIT_LAGS-1:0] ref_large,
  input  logic                   integrate,
  input  logic                   dump_start,
  input  logic [1:0]             dump_state,
  input  logic                   dump_half,
  input  logic                   dump_first,
  output logic                   rd_en,
  output logic [7:0]             rd_addr,
  input  logic [31:0]            rd_data,
  output logic                   wr_en,
  output logic [7:0]             wr_addr,
  output logic [31:0]            wr_data,
  input  logic                   scan_en
);

  // accumulator widths from the longest correlation window
  localparam int PRODUCTS_MAX = DWELL_MAX - BLANK_CYCLES - ONEBIT_LAGS;
  localparam int ONEBIT_WIDTH = $clog2(PRODUCTS_MAX + 1) + 1;
  localparam int TWOBIT_WIDTH = $clog2(9 * PRODUCTS_MAX + 1) + 1;

  // correlator branch delay after the requantizer register
  localparam int BRANCH_DELAY = ONEBIT_LAGS / 2 - 1;

  // shadow and active settings
  // New coefficients reach the filter output four samples after the sample that the apply flag
  // names, because the flag arrives REF_LEAD cycles behind its sample and the filter has started
  // on the samples in between. Thresholds take effect exactly at that sample.
  logic [31:0] coef_shadow;
  logic [31:0] coef_active;
  logic [6:0]  thr_shadow;
  logic [6:0]  thr_active;

  logic shadow_revert;
  logic coef_shadow_load;
  logic coef_shadow_clk;
  logic thr_shadow_load;
  logic thr_shadow_clk;
  logic active_load;
  logic active_clk;

  // Each gate is also open while the reset is asserted, because a simulation
  // that starts with the reset low sees no reset edge.
  assign shadow_revert = revert && !apply;
  assign coef_shadow_load = !rst_n || coef_write || shadow_revert;
  assign thr_shadow_load = !rst_n || thr_write || shadow_revert;
  assign active_load = !rst_n || apply;

  clock_gate u_gate_coef_shadow (
    .clk         (clk),
    .enable      (coef_shadow_load),
    .test_enable (scan_en),
    .clk_gated   (coef_shadow_clk)
  );

  clock_gate u_gate_thr_shadow (
    .clk         (clk),
    .enable      (thr_shadow_load),
    .test_enable (scan_en),
    .clk_gated   (thr_shadow_clk)
  );

  clock_gate u_gate_active (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .clk_gated   (active_clk)
  );

  always_ff @(posedge coef_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_shadow <= COEF_RESET;
    end else begin
      coef_shadow <= coef_write ? write_data : coef_active;
    end
  end

  always_ff @(posedge thr_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_shadow <= THR_RESET;
    end else begin
      thr_shadow <= thr_write ? write_data[6:0] : thr_active;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_active <= COEF_RESET;
      thr_active <= THR_RESET;
    end else begin
      coef_active <= coef_shadow;
      thr_active <= thr_shadow;
    end
  end

  // filter
  fir4 u_fir (
    .clk    (clk),
    .sample (sample),
    .coef   (coef_active),
    .result (filtered)
  );

  // requantizer
  // The apply flag is registered in the cycle that the sample it names leaves the filter, so the
  // threshold bypasses the active register for that one cycle.
  logic [6:0] thr_now;
  logic       negative_now;
  logic       large_now;

  assign thr_now = apply ? thr_shadow : thr_active;
  assign negative_now = filtered[7];
  assign large_now = negative_now ? (~filtered[6:0] >= thr_now) : (filtered[6:0] > thr_now);

  // correlator branch delay
  logic [BRANCH_DELAY:0] branch_negative;
  logic [BRANCH_DELAY:0] branch_large;

  always_ff @(posedge clk) begin
    branch_negative <= {branch_negative[BRANCH_DELAY-1:0], negative_now};
    branch_large <= {branch_large[BRANCH_DELAY-1:0], large_now};
  end

  // lag accumulators
  logic signed [ONEBIT_WIDTH-1:0] onebit_head;
  logic signed [TWOBIT_WIDTH-1:0] twobit_head;
  logic                           onebit_shift;
  logic                           twobit_shift;

  lag_accum #(
    .ONEBIT_WIDTH (ONEBIT_WIDTH),
    .TWOBIT_WIDTH (TWOBIT_WIDTH)
  ) u_accum (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_negative (branch_negative[BRANCH_DELAY]),
    .sample_large    (branch_large[BRANCH_DELAY]),
    .integrate       (integrate),
    .ref_negative    (ref_negative),
    .ref_large       (ref_large),
    .onebit_shift    (onebit_shift),
    .twobit_shift    (twobit_shift),
    .onebit_head     (onebit_head),
    .twobit_head     (twobit_head),
    .scan_en         (scan_en)
  );

  // dump
  dump_engine #(
    .ONEBIT_WIDTH (ONEBIT_WIDTH),
    .TWOBIT_WIDTH (TWOBIT_WIDTH)
  ) u_dump (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (dump_start),
    .state        (dump_state),
    .half         (dump_half),
    .first        (dump_first),
    .onebit_head  (onebit_head),
    .twobit_head  (twobit_head),
    .onebit_shift (onebit_shift),
    .twobit_shift (twobit_shift),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .scan_en      (scan_en)
  );

endmodule
