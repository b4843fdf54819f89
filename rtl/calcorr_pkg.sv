package calcorr_pkg;

  // sizing
`ifndef CALCORR_ONEBIT_LAGS
`define CALCORR_ONEBIT_LAGS 24
`endif
  localparam int ONEBIT_LAGS = `CALCORR_ONEBIT_LAGS;
  localparam int TWOBIT_LAGS = 4;
  localparam int LAG_WORDS = ONEBIT_LAGS + TWOBIT_LAGS;
  localparam int RECEIVERS = 16;
  localparam int PARTITIONS = 4;
  localparam int POWER_INPUTS = 17;

  // walsh sequence
  localparam int WALSH_DWELLS = 16;
  localparam int BLANK_CYCLES = 32;
  localparam int DWELL_MIN = 512;
  localparam int DWELL_MAX = 2048;

  // pipeline alignment at the partition pins
  localparam int REF_LEAD = 3;
  localparam int RSP_LATENCY = 4;
  localparam int HOP_CYCLES = 2;

  // link framing
  localparam logic [7:0] SYNC = 8'hC5;
  localparam logic [3:0] TYPE_WRITE = 4'd1;
  localparam logic [3:0] TYPE_COMMIT = 4'd2;
  localparam logic [3:0] TYPE_RESULT = 4'd8;
  localparam logic [3:0] TYPE_STATUS = 4'd9;

  // register map
  localparam logic [7:0] ADDR_COEF = 8'h00;
  localparam logic [7:0] ADDR_THR = 8'h10;
  localparam logic [7:0] ADDR_THR_REF = 8'h20;
  localparam logic [7:0] ADDR_DWELL = 8'h21;
  localparam logic [7:0] ADDR_PATTERN = 8'h22;
  localparam logic [7:0] ADDR_OFFSET = 8'h23;

  // reset values
  localparam logic [31:0] COEF_RESET = 32'h0000_0040;
  localparam logic [6:0] THR_RESET = 7'd32;
  localparam logic [4:0] THR_REF_RESET = 5'd8;
  localparam logic [11:0] DWELL_RESET = 12'd512;
  localparam logic [31:0] PATTERN_RESET = 32'hE4E4_E4E4;
  localparam logic [7:0] OFFSET_RESET = 8'd0;

  localparam logic [31:0] IDCODE = 32'h0CA1_C001;

endpackage
