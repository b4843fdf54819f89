module fir4 (
  input  logic              clk,
  input  logic signed [5:0] sample,
  input  logic [31:0]       coef,
  output logic signed [7:0] result
);

  // sample history
  logic signed [5:0] delayed [1:3];

  always_ff @(posedge clk) begin
    delayed[1] <= sample;
    delayed[2] <= delayed[1];
    delayed[3] <= delayed[2];
  end

  // operands at product width
  logic signed [13:0] operand [4];
  logic signed [13:0] weight [4];

  always_comb begin
    operand[0] = 14'(sample);
    for (int i = 1; i < 4; i++) begin
      operand[i] = 14'(delayed[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      weight[i] = 14'(signed'(coef[8*i +: 8]));
    end
  end

  // stage 1: products
  logic signed [13:0] product [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product[i] <= weight[i] * operand[i];
    end
  end

  // stage 2: pair sums, rounding constant on the upper pair
  logic signed [14:0] pair_low;
  logic signed [14:0] pair_high;

  always_ff @(posedge clk) begin
    pair_low <= 15'(product[0]) + 15'(product[1]);
    pair_high <= 15'(product[2]) + 15'(product[3]) + 15'sd8;
  end

  // stage 3: total, scale and saturate
  logic signed [11:0] scaled;
  logic        [3:0]  unused_remainder;
  logic               overflow;

  assign {scaled, unused_remainder} = 16'(pair_low) + 16'(pair_high);
  assign overflow = scaled[11:7] != {5{scaled[11]}};

  always_ff @(posedge clk) begin
    if (overflow) begin
      result <= {scaled[11], {7{~scaled[11]}}};
    end else begin
      result <= scaled[7:0];
    end
  end

endmodule
