module test_unit (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        clk_sample,
  input  logic        clk_link,
  input  logic        rst_sample_n,
  input  logic        rst_link_n,
  input  logic        scan_mode,
  output logic        rst_sample_sync_n,
  output logic        rst_link_sync_n,
  output logic        rst_bist_n,
  output logic        clk_fifo_rd,
  output logic        bist_mode,
  output logic        bist_run,
  input  logic [4:0]  bist_done,
  input  logic [17:0] bist_fail
);

  logic        mbist_selected;
  logic        mbist_update;
  logic        mbist_run_bit;
  logic [19:0] mbist_capture;
  logic        hold_reset;
  logic        clock_select;
  logic        link_selected;
  logic        sample_selected;
  logic        rst_link_base_n;

  // test access port
  jtag_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .mbist_selected (mbist_selected),
    .mbist_update   (mbist_update),
    .mbist_run_bit  (mbist_run_bit),
    .mbist_capture  (mbist_capture)
  );

  mbist_ctrl u_mbist (
    .tck             (tck),
    .trst_n          (trst_n),
    .mbist_selected  (mbist_selected),
    .mbist_update    (mbist_update),
    .mbist_run_bit   (mbist_run_bit),
    .mbist_capture   (mbist_capture),
    .hold_reset      (hold_reset),
    .clock_select    (clock_select),
    .link_selected   (link_selected),
    .sample_selected (sample_selected),
    .clk_sample      (clk_sample),
    .rst_bist_n      (rst_bist_n),
    .bist_mode       (bist_mode),
    .bist_run        (bist_run),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // reset synchronizers
  // The link domain is also held until the fifo read clock runs on clk_link,
  // which after a reset or the end of MBIST comes a few link cycles late.
  reset_sync u_reset_sample (
    .clk        (clk_sample),
    .rst_n      (rst_sample_n & ~hold_reset),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sample_sync_n)
  );

  reset_sync u_reset_link (
    .clk        (clk_link),
    .rst_n      (rst_link_n & ~hold_reset & (link_selected | scan_mode)),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_link_sync_n)
  );

  reset_sync u_reset_bist (
    .clk        (clk_sample),
    .rst_n      (rst_sample_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_bist_n)
  );

  reset_sync u_reset_link_base (
    .clk        (clk_link),
    .rst_n      (rst_link_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_link_base_n)
  );

  // fifo read clock
  clock_mux u_fifo_clock (
    .clk_a      (clk_link),
    .rst_a_n    (rst_link_base_n),
    .clk_b      (clk_sample),
    .rst_b_n    (rst_bist_n),
    .select     (clock_select),
    .scan_mode  (scan_mode),
    .clk_out    (clk_fifo_rd),
    .a_selected (link_selected),
    .b_selected (sample_selected)
  );

endmodule
