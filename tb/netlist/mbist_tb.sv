`timescale 1ns / 1ps

module mbist_tb;

  localparam realtime SAMPLE_PERIOD = 7.407;
  localparam realtime LINK_PERIOD = 20.0;
  localparam realtime TEST_PERIOD = 50.0;
  localparam logic [31:0] IDCODE = 32'h0CA1C001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam int MBIST_BITS = 20;
  localparam int SETTLE_STEPS = 40;
  localparam int POLL_STEPS = 20;
  localparam int POLL_LIMIT = 200;

  logic clk_sample = 1'b0;
  logic clk_link = 1'b0;
  logic tck = 1'b0;
  logic rst_sample_n;
  logic rst_link_n;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  int failed = 0;

  tap_driver u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  always #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;

  initial begin
    #3.1;
    forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  end

  initial begin
    #11.3;
    forever #(TEST_PERIOD / 2) tck = ~tck;
  end

  calcorr dut (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_sample_n),
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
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
    .link_out_ready (1'b1),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  task automatic check_idcode(input string name, input logic [31:0] value);
    if (value === IDCODE) begin
      $display("RESULT %s %08h ok", name, value);
    end else begin
      $display("RESULT %s %08h expected %08h FAIL", name, value, IDCODE);
      failed++;
    end
  endtask

  initial begin
    logic [31:0] captured;
    logic [3:0]  instruction;
    logic [MBIST_BITS-1:0] status;
    realtime started;
    int polls;

    rst_sample_n = 1'b0;
    rst_link_n = 1'b0;
    trst_n = 1'b0;
    #(4 * TEST_PERIOD);
    trst_n = 1'b1;
    rst_link_n = 1'b1;
    rst_sample_n = 1'b1;
    u_tap.idle(4);

    u_tap.shift_dr(32, '0, captured);
    check_idcode("idcode_after_reset", captured);

    u_tap.shift_ir(IR_MBIST, instruction);
    if (instruction === IR_CAPTURE) begin
      $display("RESULT ir_capture %04b ok", instruction);
    end else begin
      $display("RESULT ir_capture %04b expected %04b FAIL", instruction, IR_CAPTURE);
      failed++;
    end

    // the mode switch holds the resets and moves the fifo read clock first
    u_tap.idle(SETTLE_STEPS);
    u_tap.shift_dr(MBIST_BITS, 32'd1, captured);
    started = $realtime;

    // polling shifts the run bit in again, because a zero would end the run
    polls = 0;
    status = '0;
    while (polls < POLL_LIMIT && status[0] !== 1'b1) begin
      u_tap.idle(POLL_STEPS);
      u_tap.shift_dr(MBIST_BITS, 32'd1, captured);
      status = captured[MBIST_BITS-1:0];
      polls++;
    end
    if (status[0] !== 1'b1) begin
      $display("RESULT mbist not done after %0d polls, status %05h FAIL", polls, status);
      failed++;
    end else if (status[1] !== 1'b0 || status[MBIST_BITS-1:2] !== '0) begin
      $display("RESULT mbist done in %0.1f us, failure %b, sram failures %018b FAIL",
               ($realtime - started) / 1000.0, status[1], status[MBIST_BITS-1:2]);
      failed++;
    end else begin
      $display("RESULT mbist done in %0.1f us, no failure ok", ($realtime - started) / 1000.0);
    end

    u_tap.shift_ir(IR_IDCODE, instruction);
    u_tap.idle(SETTLE_STEPS);
    u_tap.shift_dr(32, '0, captured);
    check_idcode("idcode_after_mbist", captured);

    if (failed > 0) begin
      $error("%0d test port results wrong", failed);
      $display("CHECK FAIL memory bist");
    end else begin
      $display("CHECK PASS memory bist");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("no verdict after 2 ms");
    $display("CHECK FAIL memory bist");
    $finish;
  end

endmodule
