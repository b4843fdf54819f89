module dump_engine
  import calcorr_pkg::*;
#(
  parameter int ONEBIT_WIDTH = 12,
  parameter int TWOBIT_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           start,
  input  logic [1:0]                     state,
  input  logic                           half,
  input  logic                           first,
  input  logic signed [ONEBIT_WIDTH-1:0] onebit_head,
  input  logic signed [TWOBIT_WIDTH-1:0] twobit_head,
  output logic                           onebit_shift,
  output logic                           twobit_shift,
  output logic                           rd_en,
  output logic [7:0]                     rd_addr,
  input  logic [31:0]                    rd_data,
  output logic                           wr_en,
  output logic [7:0]                     wr_addr,
  output logic [31:0]                    wr_data,
  input  logic                           scan_en
);

  localparam logic [4:0] LAST_SLOT = 5'(LAG_WORDS - 1);
  localparam logic [4:0] FIRST_TWOBIT_SLOT = 5'(ONEBIT_LAGS);

  // dump fields, copied at the start so that the far pin registers stay off the adder path
  logic [1:0] dump_state;
  logic       dump_half;
  logic       dump_first;
  logic       fields_load;
  logic       fields_clk;

  // every gate with a reset behind it is open while the reset is asserted
  assign fields_load = !rst_n || start;

  clock_gate u_gate_fields (
    .clk         (clk),
    .enable      (fields_load),
    .test_enable (scan_en),
    .clk_gated   (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_state <= '0;
      dump_half <= 1'b0;
      dump_first <= 1'b0;
    end else begin
      dump_state <= state;
      dump_half <= half;
      dump_first <= first;
    end
  end

  // address stage
  logic       issue_valid;
  logic [4:0] issue_slot;
  logic       issue_load;
  logic       issue_clk;

  assign issue_load = !rst_n || start || issue_valid;

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .clk_gated   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_slot <= '0;
    end else if (start) begin
      issue_valid <= 1'b1;
      issue_slot <= '0;
    end else begin
      issue_valid <= issue_slot != LAST_SLOT;
      issue_slot <= issue_slot + 5'd1;
    end
  end

  // the first dwell of a state overwrites, so its old sums are not read
  assign rd_en = issue_valid && !dump_first;
  assign rd_addr = {dump_half, dump_state, issue_slot};

  // read and read-register stages
  // Each stage copies the one before it only while a dump is in the pipeline. Outside it every
  // stage already holds the value that it would copy, so the gate changes no register.
  logic       read_valid;
  logic [4:0] read_slot;
  logic       add_valid;
  logic [4:0] add_slot;
  logic       slot_load;
  logic       slot_clk;

  assign slot_load = !rst_n || issue_valid || read_valid || add_valid;

  clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .clk_gated   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_slot <= '0;
      add_valid <= 1'b0;
      add_slot <= '0;
    end else begin
      read_valid <= issue_valid;
      read_slot <= issue_slot;
      add_valid <= read_valid;
      add_slot <= read_slot;
    end
  end

  // add stage
  logic        add_onebit;
  logic [31:0] addend;
  logic [31:0] base;

  assign add_onebit = add_slot < FIRST_TWOBIT_SLOT;
  assign addend = add_onebit ? 32'(onebit_head) : 32'(twobit_head);
  assign base = dump_first ? 32'd0 : rd_data;
  assign onebit_shift = add_valid && add_onebit;
  assign twobit_shift = add_valid && !add_onebit;

  // write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= add_valid;
    end
  end

  // the memory takes address and data only with wr_en, which follows add_valid
  logic write_load;
  logic write_clk;

  assign write_load = add_valid;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .clk_gated   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= {dump_half, dump_state, add_slot};
    wr_data <= base + addend;
  end

endmodule
