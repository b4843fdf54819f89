module sram_2p_256x32 (
  input  logic        rd_clk,
  input  logic        wr_clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        bist_en,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [7:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data,
  input  logic        scan_en
);

  logic [31:0] read_word;
  logic [31:0] unused_write_port_word;

  // Each BIST clock pin shares its functional clock net, because the read data arcs start only
  // at the functional clock pins.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (rd_clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (rd_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_rd_en),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_rd_en),
    .A_BIST_ADDR (bist_rd_addr),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (wr_clk),
    .B_MEN       (wr_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_write_port_word),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (wr_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_wr_en),
    .B_BIST_WEN  (bist_wr_en),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_wr_addr),
    .B_BIST_DIN  (bist_wr_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read data register at the pin edge, clocked only after a read
  logic read_done;
  logic read_clk;

  always_ff @(posedge rd_clk) begin
    read_done <= bist_en ? bist_rd_en : rd_en;
  end

  clock_gate u_gate_read (
    .clk         (rd_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= read_word;
  end

endmodule
