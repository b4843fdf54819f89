`timescale 1ns / 1ps

module scan_rxquad_tb;

  logic       shift_clock;
  logic       reset_n;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_tester u_tester (
    .shift_clock (shift_clock),
    .reset_n     (reset_n),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  rxquad dut (
    .clk_sample    (shift_clock),
    .rst_sample_n  (reset_n),
    .rst_bist_n    (reset_n),
    .part_id       (2'd0),
    .rx_data       (24'd0),
    .aligned_data  (),
    .ref_q         (2'd0),
    .ctl_integrate (1'b0),
    .ctl_dump      (1'b0),
    .ctl_state     (2'd0),
    .ctl_half      (1'b0),
    .ctl_first     (1'b0),
    .ctl_apply     (1'b0),
    .ctl_revert    (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (8'd0),
    .cfg_data      (32'd0),
    .req_valid_in  (1'b0),
    .req_rx_in     (4'd0),
    .req_addr_in   (8'd0),
    .req_valid_out (),
    .req_rx_out    (),
    .req_addr_out  (),
    .rsp_valid_in  (1'b0),
    .rsp_data_in   (32'd0),
    .rsp_valid_out (),
    .rsp_data_out  (),
    .bist_run      (1'b0),
    .bist_done     (),
    .bist_fail     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
