`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime SAMPLE_PERIOD = 7.407;
  localparam realtime LINK_PERIOD = 20.0;
  localparam realtime TEST_PERIOD = 50.0;
  localparam int RECEIVERS = 16;
  localparam int READOUT_WORDS = 64;
  localparam int SAMPLE_CYCLE_LIMIT = 12000;
  localparam int WALSH_DWELLS = 16;

  typedef enum int {
    FE_STATE,
    FE_DWELL_START,
    FE_CYCLE_START,
    ALIGNED_DATA,
    LINK_IN_READY,
    LINK_OUT_VALID,
    LINK_OUT_DATA,
    TDO,
    SCAN_OUT,
    OUTPUTS
  } output_t;

  localparam string NAMES [OUTPUTS] = '{
    "fe_state", "fe_dwell_start", "fe_cycle_start", "aligned_data", "link_in_ready",
    "link_out_valid", "link_out_data", "tdo", "scan_out"
  };

  logic clk_sample = 1'b0;
  logic clk_link = 1'b0;
  logic tck = 1'b0;
  logic rst_sample_n;
  logic rst_link_n;
  logic trst_n;
  logic [6*RECEIVERS-1:0] adc_rx_data;
  logic [5:0] adc_ref_data;
  logic [8*RECEIVERS-1:0] aligned_data;
  logic [1:0] fe_state;
  logic fe_dwell_start;
  logic fe_cycle_start;
  logic [31:0] link_in_data;
  logic link_in_valid;
  logic link_in_ready;
  logic [31:0] link_out_data;
  logic link_out_valid;
  logic link_out_ready;
  logic tms;
  logic tdi;
  logic tdo;
  logic [7:0] scan_out;

  bit sample_checked = 1'b0;
  bit link_checked = 1'b0;
  bit test_checked = 1'b0;
  bit traffic = 1'b0;
  int checked [OUTPUTS];
  int bad [OUTPUTS];
  realtime first_bad [OUTPUTS];
  int readout_words = 0;
  int dwell_starts = 0;

  always #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;

  initial begin
    #3.1;
    forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  end

  initial begin
    #11.3;
    forever #(TEST_PERIOD / 2) tck = ~tck;
  end

  tap_driver u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  calcorr dut (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_sample_n),
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .adc_rx_data    (adc_rx_data),
    .adc_ref_data   (adc_ref_data),
    .aligned_data   (aligned_data),
    .fe_state       (fe_state),
    .fe_dwell_start (fe_dwell_start),
    .fe_cycle_start (fe_cycle_start),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_in_ready  (link_in_ready),
    .link_out_data  (link_out_data),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  function automatic void observe(output_t which, logic wrong);
    checked[which]++;
    if (wrong) begin
      if (bad[which] == 0) begin
        first_bad[which] = $realtime;
      end
      bad[which]++;
    end
  endfunction

  // outputs are read mid-cycle of their own clock, tdo at the rising edge of tck
  always @(negedge clk_sample) begin
    if (sample_checked) begin
      observe(FE_STATE, $isunknown(fe_state));
      observe(FE_DWELL_START, $isunknown(fe_dwell_start));
      observe(FE_CYCLE_START, $isunknown(fe_cycle_start));
      observe(ALIGNED_DATA, $isunknown(aligned_data));
      observe(SCAN_OUT, scan_out !== 8'd0);
      dwell_starts += fe_dwell_start === 1'b1;
    end
  end

  always @(negedge clk_link) begin
    if (link_checked) begin
      observe(LINK_IN_READY, $isunknown(link_in_ready));
      observe(LINK_OUT_VALID, $isunknown(link_out_valid));
      if (link_out_valid === 1'b1) begin
        observe(LINK_OUT_DATA, $isunknown(link_out_data));
      end
    end
  end

  always @(posedge tck) begin
    if (test_checked) begin
      observe(TDO, $isunknown(tdo));
    end
  end

  always @(posedge clk_link) begin
    readout_words += link_out_valid === 1'b1 && link_out_ready === 1'b1;
  end

  // known inputs in every cycle, from time zero
  always @(negedge clk_sample) begin
    adc_rx_data <= {$urandom, $urandom, $urandom};
    adc_ref_data <= 6'($urandom);
  end

  always @(negedge clk_link) begin
    link_out_ready <= ($urandom % 4) != 0;
  end

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] word);
    for (int position = 31; position >= 0; position--) begin
      logic feedback;
      feedback = crc[31] ^ word[position];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc ^= 32'h04C11DB7;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] header(input logic [3:0] kind, input logic [11:0] length);
    logic [31:0] word;
    word = {8'hC5, kind, length, 8'h00};
    word[7:0] = word[31:24] ^ word[23:16] ^ word[15:8];
    return word;
  endfunction

  task automatic send_word(input logic [31:0] word);
    @(negedge clk_link);
    link_in_data = word;
    link_in_valid = 1'b1;
    do begin
      @(posedge clk_link);
    end while (link_in_ready !== 1'b1);
    @(negedge clk_link);
    link_in_valid = 1'b0;
  endtask

  task automatic send_packet(input logic [3:0] kind, input logic [31:0] body [$]);
    logic [31:0] crc;
    logic [31:0] word;
    word = header(kind, 12'(body.size()));
    crc = crc_step(32'hFFFFFFFF, word);
    send_word(word);
    foreach (body[index]) begin
      crc = crc_step(crc, body[index]);
      send_word(body[index]);
    end
    send_word(crc);
  endtask

  task automatic pulse(ref logic reset_n, input realtime width);
    #(width * 0.37);
    reset_n = 1'b0;
    #(width);
    reset_n = 1'b1;
  endtask

  // stray words, then one write of the dwell and its commit
  initial begin
    link_in_data = '0;
    link_in_valid = 1'b0;
    wait (traffic);
    send_word($urandom);
    send_word($urandom);
    send_packet(4'd1, {32'h21, 32'd512});
    send_packet(4'd2, {32'd1});
  end

  initial begin
    logic [31:0] captured;
    wait (traffic);
    u_tap.idle(2);
    forever begin
      u_tap.shift_dr(32, $urandom, captured);
      u_tap.idle(8);
    end
  end

  initial begin
    int failed;
    int cycles;

    // Every domain is in reset from time zero, with its state unknown. The
    // outputs of a domain are checked from the release of its reset on.
    rst_sample_n = 1'b0;
    rst_link_n = 1'b0;
    trst_n = 1'b0;
    repeat (16) @(negedge clk_sample);
    rst_sample_n = 1'b1;
    sample_checked = 1'b1;
    repeat (3) @(negedge clk_link);
    rst_link_n = 1'b1;
    link_checked = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    test_checked = 1'b1;
    @(negedge clk_sample);
    traffic = 1'b1;

    cycles = 0;
    while (readout_words < READOUT_WORDS && cycles < SAMPLE_CYCLE_LIMIT) begin
      @(negedge clk_sample);
      cycles++;
    end

    // each reset alone, in mid-readout
    pulse(rst_link_n, 8 * LINK_PERIOD);
    repeat (200) @(negedge clk_sample);
    pulse(rst_sample_n, 8 * SAMPLE_PERIOD);
    repeat (200) @(negedge clk_sample);
    pulse(trst_n, 3 * TEST_PERIOD);
    repeat (200) @(negedge clk_sample);
    sample_checked = 1'b0;
    link_checked = 1'b0;
    test_checked = 1'b0;

    failed = 0;
    for (int which = 0; which < OUTPUTS; which++) begin
      if (checked[which] == 0) begin
        $display("RESULT %s never checked FAIL", NAMES[which]);
        failed++;
      end else if (bad[which] > 0) begin
        $display("RESULT %s %s in %0d of %0d cycles, first at %0.1f ns FAIL", NAMES[which],
                 which == SCAN_OUT ? "not low" : "unknown", bad[which], checked[which], first_bad[which]);
        failed++;
      end else begin
        $display("RESULT %s %s in %0d cycles ok", NAMES[which], which == SCAN_OUT ? "low" : "known", checked[which]);
      end
    end
    if (readout_words < READOUT_WORDS) begin
      $display("RESULT readout %0d words, fewer than %0d FAIL", readout_words, READOUT_WORDS);
      failed++;
    end else begin
      $display("RESULT readout %0d words ok", readout_words);
    end
    if (dwell_starts < WALSH_DWELLS) begin
      $display("RESULT dwells %0d, fewer than %0d FAIL", dwell_starts, WALSH_DWELLS);
      failed++;
    end else begin
      $display("RESULT dwells %0d ok", dwell_starts);
    end

    if (failed > 0) begin
      $error("%0d outputs unknown or unchecked after reset", failed);
      $display("CHECK FAIL unknown outputs");
    end else begin
      $display("CHECK PASS unknown outputs");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("no verdict after 1 ms");
    $display("CHECK FAIL unknown outputs");
    $finish;
  end

endmodule
