module readout_resp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   part_id,
  input  logic         req_valid_in,
  input  logic [3:0]   req_rx_in,
  input  logic [7:0]   req_addr_in,
  output logic         req_valid_out,
  output logic [3:0]   req_rx_out,
  output logic [7:0]   req_addr_out,
  input  logic         rsp_valid_in,
  input  logic [31:0]  rsp_data_in,
  output logic         rsp_valid_out,
  output logic [31:0]  rsp_data_out,
  output logic [3:0]   rd_en,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,
  input  logic         scan_en
);

  // request input registers
  logic       req_valid_reg;
  logic [3:0] req_rx_reg;
  logic [7:0] req_addr_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_reg <= 1'b0;
    end else begin
      req_valid_reg <= req_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    req_rx_reg <= req_rx_in;
    req_addr_reg <= req_addr_in;
  end

  // own requests read port A straight from the input register
  logic hit;

  assign hit = req_valid_reg && req_rx_reg[3:2] == part_id;
  assign rd_addr = req_addr_reg;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      rd_en[r] = hit && req_rx_reg[1:0] == 2'(r);
    end
  end

  // requests for the west
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_out <= 1'b0;
    end else begin
      req_valid_out <= req_valid_reg && !hit;
    end
  end

  always_ff @(posedge clk) begin
    req_rx_out <= req_rx_reg;
    req_addr_out <= req_addr_reg;
  end

  // own word, two cycles after the read
  // The stages are clocked from a hit until the word has left. The receiver fields are read only
  // with their valid, so they may take other requests' fields while clocked.
  logic       read_valid;
  logic       word_valid;
  logic [1:0] read_receiver;
  logic [1:0] word_receiver;
  logic       own_load;
  logic       own_clk;

  // open while the reset is asserted, so that the bank takes its reset in simulation
  assign own_load = !rst_n || hit || read_valid || word_valid;

  clock_gate u_gate_own (
    .clk         (clk),
    .enable      (own_load),
    .test_enable (scan_en),
    .clk_gated   (own_clk)
  );

  always_ff @(posedge own_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= hit;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge own_clk) begin
    read_receiver <= req_rx_reg[1:0];
    word_receiver <= read_receiver;
  end

  // response input registers
  logic        rsp_valid_reg;
  logic [31:0] rsp_data_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_reg <= 1'b0;
    end else begin
      rsp_valid_reg <= rsp_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_reg <= rsp_data_in;
  end

  // merge towards the east, where only one partition answers at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_out <= 1'b0;
    end else begin
      rsp_valid_out <= word_valid || rsp_valid_reg;
      assert (!(word_valid && rsp_valid_reg))
        else $error("readout_resp: own word and forwarded word in the same cycle");
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      rsp_data_out <= rd_data[32*word_receiver +: 32];
    end else begin
      rsp_data_out <= rsp_data_reg;
    end
  end

endmodule
