`timescale 1ns / 1ps

module scan_calcorr_tb;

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

  // Both functional clocks take the shift clock. tck is not a shift clock
  // and stays low, with the test port released from reset.
  calcorr dut (
    .clk_sample     (shift_clock),
    .rst_sample_n   (reset_n),
    .clk_link       (shift_clock),
    .rst_link_n     (reset_n),
    .adc_rx_data    (96'd0),
    .adc_ref_data   (6'd0),
    .aligned_data   (),
    .fe_state       (),
    .fe_dwell_start (),
    .fe_cycle_start (),
    .link_in_data   (32'd0),
    .link_in_valid  (1'b0),
    .link_in_ready  (),
    .link_out_data  (),
    .link_out_valid (),
    .link_out_ready (1'b0),
    .tck            (1'b0),
    .trst_n         (reset_n),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
