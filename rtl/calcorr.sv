module calcorr
  import calcorr_pkg::*;
(
  input  logic         clk_sample,
  input  logic         rst_sample_n,
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic [95:0]  adc_rx_data,
  input  logic [5:0]   adc_ref_data,
  output logic [127:0] aligned_data,
  output logic [1:0]   fe_state,
  output logic         fe_dwell_start,
  output logic         fe_cycle_start,
  input  logic [31:0]  link_in_data,
  input  logic         link_in_valid,
  output logic         link_in_ready,
  output logic [31:0]  link_out_data,
  output logic         link_out_valid,
  input  logic         link_out_ready,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets, test access and memory test control
  logic        rst_sample_sync_n;
  logic        rst_link_sync_n;
  logic        rst_bist_n;
  logic        clk_fifo_rd;
  logic        bist_mode;
  logic        bist_run;
  logic [4:0]  bist_done;
  logic [17:0] bist_fail;

  test_unit u_test (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .clk_sample        (clk_sample),
    .clk_link          (clk_link),
    .rst_sample_n      (rst_sample_n),
    .rst_link_n        (rst_link_n),
    .scan_mode         (scan_mode),
    .rst_sample_sync_n (rst_sample_sync_n),
    .rst_link_sync_n   (rst_link_sync_n),
    .rst_bist_n        (rst_bist_n),
    .clk_fifo_rd       (clk_fifo_rd),
    .bist_mode         (bist_mode),
    .bist_run          (bist_run),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // south band input registers
  logic [95:0] rx_sample;
  logic [5:0]  ref_sample;

  always_ff @(posedge clk_sample) begin
    rx_sample <= adc_rx_data;
    ref_sample <= adc_ref_data;
  end

  // configuration
  logic        cfg_valid;
  logic        cfg_ready;
  logic        cfg_commit;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        fifo_flush;
  logic        apply_front;
  logic        apply_sample;
  logic        commit_request;
  logic        revert;
  logic [4:0]  thr_ref;
  logic [11:0] dwell_shadow;
  logic [11:0] dwell_active;
  logic [31:0] pattern_shadow;
  logic [31:0] pattern_active;
  logic [7:0]  offset_shadow;
  logic [7:0]  offset_active;
  logic [15:0] applied_commits;
  logic [15:0] refused_commits;
  logic [PARTITIONS-1:0]       part_we;
  logic [PARTITIONS-1:0][7:0]  part_addr;
  logic [PARTITIONS-1:0][31:0] part_data;

  // reset distribution
  // Each region gets its own release register, so that the synchronized
  // reset crosses the strip to a handful of flops and each region's large
  // reset net starts beside it.
  logic [3:0] rst_rxquad_n;
  logic [3:0] rst_bist_rxquad_n;
  logic       rst_centre_n;
  logic       rst_east_n;
  logic       rst_bist_east_n;

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_reset
    reset_stage u_reset_rxquad (
      .clk       (clk_sample),
      .rst_n     (rst_sample_sync_n),
      .scan_mode (scan_mode),
      .rst_out_n (rst_rxquad_n[part])
    );

    reset_stage u_reset_bist_rxquad (
      .clk       (clk_sample),
      .rst_n     (rst_bist_n),
      .scan_mode (scan_mode),
      .rst_out_n (rst_bist_rxquad_n[part])
    );
  end

  reset_stage u_reset_centre (
    .clk       (clk_sample),
    .rst_n     (rst_sample_sync_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_centre_n)
  );

  reset_stage u_reset_east (
    .clk       (clk_sample),
    .rst_n     (rst_sample_sync_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_east_n)
  );

  reset_stage u_reset_bist_east (
    .clk       (clk_sample),
    .rst_n     (rst_bist_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_bist_east_n)
  );

  cfg_unit u_cfg (
    .clk             (clk_sample),
    .rst_n           (rst_east_n),
    .link_reset      (fifo_flush),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_commit      (cfg_commit),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .apply_front     (apply_front),
    .apply_sample    (apply_sample),
    .commit_request  (commit_request),
    .revert          (revert),
    .thr_ref_active  (thr_ref),
    .dwell_shadow    (dwell_shadow),
    .dwell_active    (dwell_active),
    .pattern_shadow  (pattern_shadow),
    .pattern_active  (pattern_active),
    .offset_shadow   (offset_shadow),
    .offset_active   (offset_active),
    .part_we         (part_we),
    .part_addr       (part_addr),
    .part_data       (part_data),
    .applied_commits (applied_commits),
    .refused_commits (refused_commits),
    .scan_en         (scan_en)
  );

  // walsh sequencer
  logic        ctl_integrate;
  logic        ctl_dump;
  logic [1:0]  ctl_state;
  logic        ctl_half;
  logic        ctl_first;
  logic        ctl_apply;
  logic        power_window;
  logic        power_dump;
  logic [1:0]  power_state;
  logic        power_half;
  logic        power_first;
  logic        quiet;
  logic        cycle_done;
  logic [15:0] done_cycle;
  logic [15:0] done_applied;
  logic [11:0] done_dwell;
  logic [19:0] done_counts;
  logic [7:0]  done_offset;
  logic        done_half;

  walsh_seq u_walsh (
    .clk             (clk_sample),
    .rst_n           (rst_centre_n),
    .dwell_shadow    (dwell_shadow),
    .dwell_active    (dwell_active),
    .pattern_shadow  (pattern_shadow),
    .pattern_active  (pattern_active),
    .offset_shadow   (offset_shadow),
    .offset_active   (offset_active),
    .applied_commits (applied_commits),
    .commit_request  (commit_request),
    .apply_front     (apply_front),
    .apply_sample    (apply_sample),
    .fe_state        (fe_state),
    .fe_dwell_start  (fe_dwell_start),
    .fe_cycle_start  (fe_cycle_start),
    .ctl_integrate   (ctl_integrate),
    .ctl_dump        (ctl_dump),
    .ctl_state       (ctl_state),
    .ctl_half        (ctl_half),
    .ctl_first       (ctl_first),
    .ctl_apply       (ctl_apply),
    .power_window    (power_window),
    .power_dump      (power_dump),
    .power_state     (power_state),
    .power_half      (power_half),
    .power_first     (power_first),
    .quiet           (quiet),
    .cycle_done      (cycle_done),
    .done_cycle      (done_cycle),
    .done_applied    (done_applied),
    .done_dwell      (done_dwell),
    .done_counts     (done_counts),
    .done_offset     (done_offset),
    .done_half       (done_half),
    .scan_en         (scan_en)
  );

  // reference broadcast
  logic [PARTITIONS-1:0][1:0] part_ref_q;
  logic [PARTITIONS-1:0]      part_integrate;
  logic [PARTITIONS-1:0]      part_dump;
  logic [PARTITIONS-1:0][1:0] part_state;
  logic [PARTITIONS-1:0]      part_half;
  logic [PARTITIONS-1:0]      part_first;
  logic [PARTITIONS-1:0]      part_apply;
  logic [PARTITIONS-1:0]      part_revert;

  ref_broadcast u_ref (
    .clk            (clk_sample),
    .rst_n          (rst_centre_n),
    .ref_sample     (ref_sample),
    .thr_ref        (thr_ref),
    .integrate      (ctl_integrate),
    .dump           (ctl_dump),
    .state          (ctl_state),
    .half           (ctl_half),
    .first          (ctl_first),
    .apply          (ctl_apply),
    .revert         (revert),
    .part_ref_q     (part_ref_q),
    .part_integrate (part_integrate),
    .part_dump      (part_dump),
    .part_state     (part_state),
    .part_half      (part_half),
    .part_first     (part_first),
    .part_apply     (part_apply),
    .part_revert    (part_revert)
  );

  // power detectors and power sums
  logic        power_rd_en;
  logic [7:0]  power_rd_addr;
  logic [31:0] power_rd_data;
  logic        bist_en;
  logic        bist_rd_en;
  logic [7:0]  bist_rd_addr;
  logic        bist_wr_en;
  logic [7:0]  bist_wr_addr;
  logic [31:0] bist_wr_data;

  power_det u_power (
    .clk          (clk_sample),
    .rst_n        (rst_centre_n),
    .rx_sample    (rx_sample),
    .ref_sample   (ref_sample),
    .window       (power_window),
    .dump         (power_dump),
    .dump_state   (power_state),
    .dump_half    (power_half),
    .dump_first   (power_first),
    .rd_en        (power_rd_en),
    .rd_addr      (power_rd_addr),
    .rd_data      (power_rd_data),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .scan_en      (scan_en)
  );

  // partitions, west to east
  // Requests enter u_rxquad3 and travel west, and words come back east.
  logic [PARTITIONS-1:0]       req_valid;
  logic [PARTITIONS-1:0][3:0]  req_rx;
  logic [PARTITIONS-1:0][7:0]  req_addr;
  logic [PARTITIONS-1:0]       rsp_valid;
  logic [PARTITIONS-1:0][31:0] rsp_data;
  logic                        west_req_valid;
  logic [3:0]                  west_req_rx;
  logic [7:0]                  west_req_addr;
  logic [127:0]                aligned_part;
  logic [PARTITIONS:0][7:0]    scan_chain;
  logic [PARTITIONS-1:1][7:0]  scan_chain_locked;

  assign scan_chain[0] = scan_in;

  // lockup latches between partitions
  for (genvar p = 1; p < PARTITIONS; p++) begin : g_partition_lockup
    for (genvar c = 0; c < 8; c++) begin : g_chain
      scan_lockup u_lockup (
        .clk (clk_sample),
        .d   (scan_chain[p][c]),
        .q   (scan_chain_locked[p][c])
      );
    end
  end

  rxquad u_rxquad0 (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_rxquad_n[0]),
    .rst_bist_n     (rst_bist_rxquad_n[0]),
    .part_id        (2'd0),
    .rx_data        (rx_sample[24*0 +: 24]),
    .aligned_data   (aligned_part[32*0 +: 32]),
    .ref_q          (part_ref_q[0]),
    .ctl_integrate  (part_integrate[0]),
    .ctl_dump       (part_dump[0]),
    .ctl_state      (part_state[0]),
    .ctl_half       (part_half[0]),
    .ctl_first      (part_first[0]),
    .ctl_apply      (part_apply[0]),
    .ctl_revert     (part_revert[0]),
    .cfg_we         (part_we[0]),
    .cfg_addr       (part_addr[0]),
    .cfg_data       (part_data[0]),
    .req_valid_in   (req_valid[0]),
    .req_rx_in      (req_rx[0]),
    .req_addr_in    (req_addr[0]),
    .req_valid_out  (west_req_valid),
    .req_rx_out     (west_req_rx),
    .req_addr_out   (west_req_addr),
    .rsp_valid_in   (1'b0),
    .rsp_data_in    (32'd0),
    .rsp_valid_out  (rsp_valid[0]),
    .rsp_data_out   (rsp_data[0]),
    .bist_run       (bist_run),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[4*0 +: 4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  rxquad u_rxquad1 (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_rxquad_n[1]),
    .rst_bist_n     (rst_bist_rxquad_n[1]),
    .part_id        (2'd1),
    .rx_data        (rx_sample[24*1 +: 24]),
    .aligned_data   (aligned_part[32*1 +: 32]),
    .ref_q          (part_ref_q[1]),
    .ctl_integrate  (part_integrate[1]),
    .ctl_dump       (part_dump[1]),
    .ctl_state      (part_state[1]),
    .ctl_half       (part_half[1]),
    .ctl_first      (part_first[1]),
    .ctl_apply      (part_apply[1]),
    .ctl_revert     (part_revert[1]),
    .cfg_we         (part_we[1]),
    .cfg_addr       (part_addr[1]),
    .cfg_data       (part_data[1]),
    .req_valid_in   (req_valid[1]),
    .req_rx_in      (req_rx[1]),
    .req_addr_in    (req_addr[1]),
    .req_valid_out  (req_valid[0]),
    .req_rx_out     (req_rx[0]),
    .req_addr_out   (req_addr[0]),
    .rsp_valid_in   (rsp_valid[0]),
    .rsp_data_in    (rsp_data[0]),
    .rsp_valid_out  (rsp_valid[1]),
    .rsp_data_out   (rsp_data[1]),
    .bist_run       (bist_run),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[4*1 +: 4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain_locked[1]),
    .scan_out       (scan_chain[2])
  );

  rxquad u_rxquad2 (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_rxquad_n[2]),
    .rst_bist_n     (rst_bist_rxquad_n[2]),
    .part_id        (2'd2),
    .rx_data        (rx_sample[24*2 +: 24]),
    .aligned_data   (aligned_part[32*2 +: 32]),
    .ref_q          (part_ref_q[2]),
    .ctl_integrate  (part_integrate[2]),
    .ctl_dump       (part_dump[2]),
    .ctl_state      (part_state[2]),
    .ctl_half       (part_half[2]),
    .ctl_first      (part_first[2]),
    .ctl_apply      (part_apply[2]),
    .ctl_revert     (part_revert[2]),
    .cfg_we         (part_we[2]),
    .cfg_addr       (part_addr[2]),
    .cfg_data       (part_data[2]),
    .req_valid_in   (req_valid[2]),
    .req_rx_in      (req_rx[2]),
    .req_addr_in    (req_addr[2]),
    .req_valid_out  (req_valid[1]),
    .req_rx_out     (req_rx[1]),
    .req_addr_out   (req_addr[1]),
    .rsp_valid_in   (rsp_valid[1]),
    .rsp_data_in    (rsp_data[1]),
    .rsp_valid_out  (rsp_valid[2]),
    .rsp_data_out   (rsp_data[2]),
    .bist_run       (bist_run),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[4*2 +: 4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain_locked[2]),
    .scan_out       (scan_chain[3])
  );

  rxquad u_rxquad3 (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_rxquad_n[3]),
    .rst_bist_n     (rst_bist_rxquad_n[3]),
    .part_id        (2'd3),
    .rx_data        (rx_sample[24*3 +: 24]),
    .aligned_data   (aligned_part[32*3 +: 32]),
    .ref_q          (part_ref_q[3]),
    .ctl_integrate  (part_integrate[3]),
    .ctl_dump       (part_dump[3]),
    .ctl_state      (part_state[3]),
    .ctl_half       (part_half[3]),
    .ctl_first      (part_first[3]),
    .ctl_apply      (part_apply[3]),
    .ctl_revert     (part_revert[3]),
    .cfg_we         (part_we[3]),
    .cfg_addr       (part_addr[3]),
    .cfg_data       (part_data[3]),
    .req_valid_in   (req_valid[3]),
    .req_rx_in      (req_rx[3]),
    .req_addr_in    (req_addr[3]),
    .req_valid_out  (req_valid[2]),
    .req_rx_out     (req_rx[2]),
    .req_addr_out   (req_addr[2]),
    .rsp_valid_in   (rsp_valid[2]),
    .rsp_data_in    (rsp_data[2]),
    .rsp_valid_out  (rsp_valid[3]),
    .rsp_data_out   (rsp_data[3]),
    .bist_run       (bist_run),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[4*3 +: 4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_chain_locked[3]),
    .scan_out       (scan_chain[4])
  );

  // north band output registers
  always_ff @(posedge clk_sample) begin
    aligned_data <= aligned_part;
  end

  // the chain tail is held low outside scan test
  assign scan_out = scan_chain[PARTITIONS] & {8{scan_mode}};

  // readout
  logic        fifo_wr_en;
  logic [31:0] fifo_wr_data;
  logic [8:0]  fifo_free;
  logic [15:0] err_header;
  logic [15:0] err_crc;
  logic [15:0] err_range;

  readout_seq u_readout (
    .clk             (clk_sample),
    .rst_n           (rst_east_n),
    .quiet           (quiet),
    .cycle_done      (cycle_done),
    .done_cycle      (done_cycle),
    .done_applied    (done_applied),
    .done_dwell      (done_dwell),
    .done_counts     (done_counts),
    .done_offset     (done_offset),
    .done_half       (done_half),
    .err_header      (err_header),
    .err_crc         (err_crc),
    .err_range       (err_range),
    .refused_commits (refused_commits),
    .req_valid       (req_valid[PARTITIONS-1]),
    .req_rx          (req_rx[PARTITIONS-1]),
    .req_addr        (req_addr[PARTITIONS-1]),
    .rsp_valid       (rsp_valid[PARTITIONS-1]),
    .rsp_data        (rsp_data[PARTITIONS-1]),
    .power_rd_en     (power_rd_en),
    .power_rd_addr   (power_rd_addr),
    .power_rd_data   (power_rd_data),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_free       (fifo_free),
    .fifo_flush      (fifo_flush),
    .scan_en         (scan_en)
  );

  // link interface, packet decoder and readout FIFO
  logic [31:0] fifo_bist_rd_data;

  link_unit u_link (
    .clk_sample        (clk_sample),
    .clk_link          (clk_link),
    .clk_fifo_rd       (clk_fifo_rd),
    .rst_sample_sync_n (rst_east_n),
    .rst_link_sync_n   (rst_link_sync_n),
    .link_in_data      (link_in_data),
    .link_in_valid     (link_in_valid),
    .link_in_ready     (link_in_ready),
    .link_out_data     (link_out_data),
    .link_out_valid    (link_out_valid),
    .link_out_ready    (link_out_ready),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_commit        (cfg_commit),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .fifo_wr_en        (fifo_wr_en),
    .fifo_wr_data      (fifo_wr_data),
    .fifo_free         (fifo_free),
    .fifo_flush        (fifo_flush),
    .err_header        (err_header),
    .err_crc           (err_crc),
    .err_range         (err_range),
    .fifo_bist_en      (bist_en),
    .fifo_bist_rd_en   (bist_rd_en),
    .fifo_bist_rd_addr (bist_rd_addr),
    .fifo_bist_wr_en   (bist_wr_en),
    .fifo_bist_wr_addr (bist_wr_addr),
    .fifo_bist_wr_data (bist_wr_data),
    .fifo_bist_rd_data (fifo_bist_rd_data),
    .scan_en           (scan_en)
  );

  // march engine for the power SRAM (fail bit 16) and the FIFO SRAM (fail bit 17)
  mbist_engine #(
    .NUM (2)
  ) u_mbist (
    .clk          (clk_sample),
    .rst_n        (rst_bist_east_n),
    .run          (bist_run),
    .done         (bist_done[PARTITIONS]),
    .fail         (bist_fail[17:16]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .rd_data      ({fifo_bist_rd_data, power_rd_data}),
    .scan_en      (scan_en)
  );

  // outputs with no use at this level
  logic unused_top;

  assign unused_top = ^{bist_mode, west_req_valid, west_req_rx, west_req_addr};

endmodule
