`timescale 1ns/1ps

module gate_duty (
  input logic clk,
  input logic enable
);

  // The gate has no reset of its own, so each edge is counted under all three
  // domain resets and the domain is taken at the end from the root clock that is
  // high at every edge of clk.
  longint edges;
  longint root_high [3];
  longint cycles [3];
  longint enabled [3];
  logic [2:0] root;
  logic [2:0] released;
  int domain;
  string names [3] = '{"clk_sample", "clk_link", "tck"};

  assign root = {calcorr_tb.tck, calcorr_tb.clk_link, calcorr_tb.clk_sample};
  assign released = {calcorr_tb.trst_n, calcorr_tb.dut.rst_link_sync_n, calcorr_tb.dut.rst_sample_sync_n};

  initial begin
    edges = 0;
    for (int d = 0; d < 3; d++) begin
      root_high[d] = 0;
      cycles[d] = 0;
      enabled[d] = 0;
    end
  end

  always @(posedge clk) begin
    edges++;
    for (int d = 0; d < 3; d++) begin
      if (root[d] === 1'b1) root_high[d]++;
      if (released[d] === 1'b1) begin
        cycles[d]++;
        if (enable === 1'b1) enabled[d]++;
      end
    end
  end

  final begin
    domain = 0;
    for (int d = 1; d < 3; d++) if (root_high[d] > root_high[domain]) domain = d;
    $display("DUTY %m %s %0d %0d %0d %.6f", names[domain], edges, cycles[domain], enabled[domain],
             cycles[domain] > 0 ? real'(enabled[domain]) / real'(cycles[domain]) : 0.0);
  end

endmodule

module accum_carry #(
  parameter int LAGS = 24,
  parameter int TWOBIT = 4,
  parameter int ONEBIT_WIDTH = 12,
  parameter int TWOBIT_WIDTH = 16,
  parameter int ONEBIT_SPLIT = 3,
  parameter int TWOBIT_SPLIT = 5
) (
  input logic                                 clk,
  input logic                                 rst_n,
  input logic                                 product_valid,
  input logic                                 onebit_shift,
  input logic                                 twobit_shift,
  input logic [LAGS-1:0]                      onebit_negative,
  input logic [ONEBIT_SPLIT-1:0]              onebit_lower [LAGS],
  input logic [ONEBIT_WIDTH-1:ONEBIT_SPLIT]   onebit_upper [LAGS],
  input logic [TWOBIT-1:0]                    twobit_negative,
  input logic [TWOBIT-1:0]                    twobit_three,
  input logic [TWOBIT-1:0]                    twobit_nine,
  input logic [TWOBIT_SPLIT-1:0]              twobit_lower [TWOBIT],
  input logic [TWOBIT_WIDTH-1:TWOBIT_SPLIT]   twobit_upper [TWOBIT]
);

  longint cycles, valid, onebit_shifts, twobit_shifts;
  longint onebit_events [1:6];
  longint twobit_events [4:7];

  initial begin
    cycles = 0;
    valid = 0;
    onebit_shifts = 0;
    twobit_shifts = 0;
    for (int k = 1; k <= 6; k++) onebit_events[k] = 0;
    for (int k = 4; k <= 7; k++) twobit_events[k] = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      if (onebit_shift === 1'b1) onebit_shifts++;
      if (twobit_shift === 1'b1) twobit_shifts++;

      if (product_valid === 1'b1) begin
        valid++;

        // one-bit, step of one
        for (int j = 0; j < LAGS; j++) begin
          logic [ONEBIT_WIDTH-1:0] sum;
          sum = {onebit_upper[j], onebit_lower[j]};
          for (int k = 1; k <= 6; k++) begin
            logic [ONEBIT_WIDTH-1:0] mask;
            mask = (ONEBIT_WIDTH'(1) << k) - 1'b1;
            if (onebit_negative[j] ? (sum & mask) == '0 : (sum & mask) == mask) onebit_events[k]++;
          end
        end

        // two-bit, steps of 1, 3 and 9
        for (int j = 0; j < TWOBIT; j++) begin
          logic [TWOBIT_WIDTH-1:0] sum;
          logic [TWOBIT_WIDTH-1:0] step;
          logic [TWOBIT_WIDTH:0] low_sum;
          int magnitude;
          sum = {twobit_upper[j], twobit_lower[j]};
          magnitude = twobit_nine[j] ? 9 : twobit_three[j] ? 3 : 1;
          step = twobit_negative[j] ? TWOBIT_WIDTH'(-magnitude) : TWOBIT_WIDTH'(magnitude);
          for (int k = 4; k <= 7; k++) begin
            logic [TWOBIT_WIDTH:0] mask;
            mask = ((TWOBIT_WIDTH + 1)'(1) << k) - 1'b1;
            low_sum = ({1'b0, sum} & mask) + ({1'b0, step} & mask);
            if (low_sum[k] ^ twobit_negative[j]) twobit_events[k]++;
          end
        end
      end
    end
  end

  final begin
    $display("ONEBIT %m %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", LAGS, cycles, valid, onebit_shifts,
             onebit_events[1], onebit_events[2], onebit_events[3], onebit_events[4], onebit_events[5],
             onebit_events[6]);
    $display("TWOBIT %m %0d %0d %0d %0d %0d %0d %0d %0d", TWOBIT, cycles, valid, twobit_shifts,
             twobit_events[4], twobit_events[5], twobit_events[6], twobit_events[7]);
  end

endmodule

module power_carry #(
  parameter int INPUTS = 17,
  parameter int SUM_BITS = 21,
  parameter int RECEIVERS = 16,
  parameter int PARTITIONS = 4
) (
  input logic                              clk,
  input logic                              rst_n,
  input logic [INPUTS-1:0][SUM_BITS-1:0]   sum,
  input logic [PARTITIONS:0]               leaf_window,
  input logic [PARTITIONS:0]               leaf_shift
);

  localparam int MIDDLE = RECEIVERS / 2;

  // same placement of inputs on the chain as in power_det
  function automatic int group_at(input int position);
    if (position == MIDDLE) return PARTITIONS;
    return (position < MIDDLE ? position : position - 1) / 4;
  endfunction

  logic [10:0] square [INPUTS];

  for (genvar j = 0; j < INPUTS; j++) begin : gen_square
    assign square[j] = power_det.g_detector[j].square;
  end

  longint cycles, windows, shifts, overlaps;
  longint events [10:13];

  initial begin
    cycles = 0;
    windows = 0;
    shifts = 0;
    overlaps = 0;
    for (int k = 10; k <= 13; k++) events[k] = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;
      for (int j = 0; j < INPUTS; j++) begin
        logic window, shift;
        window = leaf_window[group_at(j)];
        shift = leaf_shift[group_at(j)];
        if (shift === 1'b1) shifts++;
        if (window === 1'b1 && shift === 1'b1) overlaps++;

        // the shift wins over the window in power_det
        if (window === 1'b1 && shift !== 1'b1) begin
          windows++;
          for (int k = 10; k <= 13; k++) begin
            logic [SUM_BITS:0] low_sum;
            low_sum = ({1'b0, sum[j]} & (((SUM_BITS + 1)'(1) << k) - 1'b1)) + (SUM_BITS + 1)'(square[j]);
            if (low_sum[k]) events[k]++;
          end
        end
      end
    end
  end

  final begin
    $display("POWER %m %0d %0d %0d %0d %0d %0d %0d %0d %0d", INPUTS, cycles, windows, shifts, overlaps,
             events[10], events[11], events[12], events[13]);
  end

endmodule

bind clock_gate gate_duty u_duty (.clk(clk), .enable(enable));

bind lag_accum accum_carry #(
  .LAGS         (calcorr_pkg::ONEBIT_LAGS),
  .TWOBIT       (calcorr_pkg::TWOBIT_LAGS),
  .ONEBIT_WIDTH (ONEBIT_WIDTH),
  .TWOBIT_WIDTH (TWOBIT_WIDTH),
  .ONEBIT_SPLIT (ONEBIT_SPLIT),
  .TWOBIT_SPLIT (TWOBIT_SPLIT)
) u_carry (
  .clk             (clk),
  .rst_n           (rst_n),
  .product_valid   (product_valid),
  .onebit_shift    (onebit_shift),
  .twobit_shift    (twobit_shift),
  .onebit_negative (onebit_negative),
  .onebit_lower    (onebit_lower),
  .onebit_upper    (onebit_upper),
  .twobit_negative (twobit_negative),
  .twobit_three    (twobit_three),
  .twobit_nine     (twobit_nine),
  .twobit_lower    (twobit_lower),
  .twobit_upper    (twobit_upper)
);

bind power_det power_carry #(
  .INPUTS     (calcorr_pkg::POWER_INPUTS),
  .SUM_BITS   (SUM_BITS),
  .RECEIVERS  (calcorr_pkg::RECEIVERS),
  .PARTITIONS (calcorr_pkg::PARTITIONS)
) u_carry (
  .clk         (clk),
  .rst_n       (rst_n),
  .sum         (sum),
  .leaf_window (leaf_window),
  .leaf_shift  (leaf_shift)
);
