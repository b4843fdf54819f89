module link_unit (
  input  logic        clk_sample,
  input  logic        clk_link,
  input  logic        clk_fifo_rd,
  input  logic        rst_sample_sync_n,
  input  logic        rst_link_sync_n,
  input  logic [31:0] link_in_data,
  input  logic        link_in_valid,
  output logic        link_in_ready,
  output logic [31:0] link_out_data,
  output logic        link_out_valid,
  input  logic        link_out_ready,
  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic        cfg_commit,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data,
  input  logic        fifo_wr_en,
  input  logic [31:0] fifo_wr_data,
  output logic [8:0]  fifo_free,
  output logic        fifo_flush,
  output logic [15:0] err_header,
  output logic [15:0] err_crc,
  output logic [15:0] err_range,
  input  logic        fifo_bist_en,
  input  logic        fifo_bist_rd_en,
  input  logic [7:0]  fifo_bist_rd_addr,
  input  logic        fifo_bist_wr_en,
  input  logic [7:0]  fifo_bist_wr_addr,
  input  logic [31:0] fifo_bist_wr_data,
  output logic [31:0] fifo_bist_rd_data,
  input  logic        scan_en
);

  logic        sample_clear;
  logic        sample_up;
  logic        link_clear;
  logic        item_valid;
  logic        item_ready;
  logic        item_commit;
  logic [7:0]  item_addr;
  logic [31:0] item_data;
  logic [15:0] header_errors;
  logic [15:0] crc_errors;
  logic [15:0] range_errors;
  logic        counts_ready;
  logic        counts_valid;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_take;
  logic        word_sent;

  // resets of the two domains
  reset_handshake u_reset_handshake (
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_sync_n),
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_sync_n),
    .sample_clear (sample_clear),
    .link_clear   (link_clear),
    .fifo_flush   (fifo_flush)
  );

  // packet decoder
  // A sample reset closes the input at once. The gate opens again only four link
  // cycles after the release, by which time the reset handshake holds the decoder
  // cleared, so no word is taken between the two.
  sync_bit #(
    .STAGES (4)
  ) u_sample_up (
    .clk   (clk_link),
    .rst_n (rst_sample_sync_n),
    .d     (1'b1),
    .q     (sample_up)
  );

  packet_decoder u_decoder (
    .clk           (clk_link),
    .rst_n         (rst_link_sync_n),
    .clear         (link_clear),
    .enable        (sample_up),
    .in_data       (link_in_data),
    .in_valid      (link_in_valid),
    .in_ready      (link_in_ready),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item_commit   (item_commit),
    .item_addr     (item_addr),
    .item_data     (item_data),
    .header_errors (header_errors),
    .crc_errors    (crc_errors),
    .range_errors  (range_errors)
  );

  // configuration items to the sample domain
  handshake_crossing #(
    .WIDTH (41)
  ) u_cfg_crossing (
    .src_clk   (clk_link),
    .src_rst_n (rst_link_sync_n),
    .src_clear (link_clear),
    .src_valid (item_valid),
    .src_ready (item_ready),
    .src_data  ({item_commit, item_addr, item_data}),
    .dst_clk   (clk_sample),
    .dst_rst_n (rst_sample_sync_n),
    .dst_clear (sample_clear),
    .dst_valid (cfg_valid),
    .dst_ready (cfg_ready),
    .dst_data  ({cfg_commit, cfg_addr, cfg_data}),
    .scan_en   (scan_en)
  );

  // error counters to the sample domain
  // A new copy starts as soon as the last one has been taken.
  handshake_crossing #(
    .WIDTH (48)
  ) u_error_crossing (
    .src_clk   (clk_link),
    .src_rst_n (rst_link_sync_n),
    .src_clear (link_clear),
    .src_valid (counts_ready),
    .src_ready (counts_ready),
    .src_data  ({header_errors, crc_errors, range_errors}),
    .dst_clk   (clk_sample),
    .dst_rst_n (rst_sample_sync_n),
    .dst_clear (sample_clear),
    .dst_valid (counts_valid),
    .dst_ready (counts_valid),
    .dst_data  ({err_header, err_crc, err_range}),
    .scan_en   (scan_en)
  );

  // readout fifo
  readout_fifo u_fifo (
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_sync_n),
    .sample_clear (sample_clear),
    .wr_en        (fifo_wr_en),
    .wr_data      (fifo_wr_data),
    .free         (fifo_free),
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_sync_n),
    .link_clear   (link_clear),
    .clk_fifo_rd  (clk_fifo_rd),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take),
    .word_sent    (word_sent),
    .bist_en      (fifo_bist_en),
    .bist_rd_en   (fifo_bist_rd_en),
    .bist_rd_addr (fifo_bist_rd_addr),
    .bist_wr_en   (fifo_bist_wr_en),
    .bist_wr_addr (fifo_bist_wr_addr),
    .bist_wr_data (fifo_bist_wr_data),
    .bist_rd_data (fifo_bist_rd_data),
    .scan_en      (scan_en)
  );

  // link output
  link_output u_output (
    .clk        (clk_link),
    .rst_n      (rst_link_sync_n),
    .abort      (link_clear),
    .word_valid (head_valid),
    .word_data  (head_data),
    .word_take  (head_take),
    .word_sent  (word_sent),
    .out_data   (link_out_data),
    .out_valid  (link_out_valid),
    .out_ready  (link_out_ready)
  );

endmodule
