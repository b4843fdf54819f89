module ref_delay
  import calcorr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ref_negative,
  input  logic                   ref_large,
  input  logic                   integrate,
  input  logic                   dump,
  output logic [ONEBIT_LAGS-1:0] tap_negative,
  output logic [TWOBIT_LAGS-1:0] tap_large,
  output logic                   integrate_aligned,
  output logic                   dump_start
);

  localparam int CENTRE = ONEBIT_LAGS / 2;
  localparam int TWOBIT_FIRST = CENTRE - TWOBIT_LAGS / 2;
  localparam int TWOBIT_LAST = TWOBIT_FIRST + TWOBIT_LAGS - 1;

  // The dump reads the old sums two cycles before the accumulators settle, because the read
  // data arrives two cycles after the address.
  localparam int DUMP_TAP = CENTRE - 2;

  // reference taps, tap 0 is the pin register
  logic [ONEBIT_LAGS-1:1] negative_line;
  logic [TWOBIT_LAST:1]   large_line;

  always_ff @(posedge clk) begin
    negative_line <= {negative_line[ONEBIT_LAGS-2:1], ref_negative};
    large_line <= {large_line[TWOBIT_LAST-1:1], ref_large};
  end

  assign tap_negative = {negative_line, ref_negative};
  assign tap_large = large_line[TWOBIT_LAST:TWOBIT_FIRST];

  // window controls, delayed to the receiver sample that meets the reference taps
  logic [CENTRE:1]   integrate_line;
  logic [DUMP_TAP:1] dump_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrate_line <= '0;
      dump_line <= '0;
    end else begin
      integrate_line <= {integrate_line[CENTRE-1:1], integrate};
      dump_line <= {dump_line[DUMP_TAP-1:1], dump};
    end
  end

  assign integrate_aligned = integrate_line[CENTRE];
  assign dump_start = dump_line[DUMP_TAP];

endmodule
