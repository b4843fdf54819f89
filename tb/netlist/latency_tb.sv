`timescale 1ns / 1ps

module latency_tb;

  localparam realtime SAMPLE_PERIOD = 7.407;
  localparam realtime LINK_PERIOD = 20.0;
  localparam int RECEIVERS = 16;
  localparam int LATENCY_LIMIT = 10;
  localparam int LATENCY_DESIGN = 7;
  localparam int WATCH_CYCLES = 16;

  // With the reset coefficients (c0 = 64, the rest 0) an impulse x leaves as
  // 4x, so +31 gives 124 and -32 gives -128.
  localparam logic signed [5:0] IMPULSES [2] = '{6'sd31, -6'sd32};
  localparam logic signed [7:0] RESPONSES [2] = '{8'sd124, -8'sd128};

  logic clk_sample = 1'b0;
  logic clk_link = 1'b0;
  logic rst_sample_n;
  logic rst_link_n;
  logic [6*RECEIVERS-1:0] adc_rx_data;
  logic [8*RECEIVERS-1:0] aligned_data;

  always #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;

  initial begin
    #3.1;
    forever #(LINK_PERIOD / 2) clk_link = ~clk_link;
  end

  calcorr dut (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_sample_n),
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .adc_rx_data    (adc_rx_data),
    .adc_ref_data   (6'd0),
    .aligned_data   (aligned_data),
    .fe_state       (),
    .fe_dwell_start (),
    .fe_cycle_start (),
    .link_in_data   (32'd0),
    .link_in_valid  (1'b0),
    .link_in_ready  (),
    .link_out_data  (),
    .link_out_valid (),
    .link_out_ready (1'b1),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  initial begin
    int latency [RECEIVERS][2];
    int failed;
    int first;

    adc_rx_data = '0;
    rst_sample_n = 1'b0;
    rst_link_n = 1'b0;
    repeat (16) @(negedge clk_sample);
    rst_sample_n = 1'b1;
    rst_link_n = 1'b1;
    repeat (32) @(negedge clk_sample);

    // The impulse is driven mid-cycle ahead of its capture edge n. The output
    // is read mid-cycle after each edge, and a value first seen after edge
    // n + k reaches the next register at edge n + k + 1, the latency.
    failed = 0;
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      for (int sign = 0; sign < 2; sign++) begin
        logic [7:0] lane;
        int wrong_lanes;
        adc_rx_data = '0;
        adc_rx_data[6*receiver +: 6] = IMPULSES[sign];
        @(negedge clk_sample);
        adc_rx_data = '0;
        latency[receiver][sign] = -1;
        wrong_lanes = 0;
        for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
          lane = aligned_data[8*receiver +: 8];
          if (latency[receiver][sign] < 0 && lane === RESPONSES[sign]) begin
            latency[receiver][sign] = cycle + 1;
          end else if (lane !== 8'd0) begin
            wrong_lanes++;
          end
          for (int other = 0; other < RECEIVERS; other++) begin
            if (other != receiver && aligned_data[8*other +: 8] !== 8'd0) begin
              wrong_lanes++;
            end
          end
          @(negedge clk_sample);
        end
        if (latency[receiver][sign] < 0 || wrong_lanes > 0) begin
          $display("RESULT receiver %0d impulse %0d latency %0d, %0d unexpected output values FAIL",
                   receiver, IMPULSES[sign], latency[receiver][sign], wrong_lanes);
          failed++;
        end
      end
    end

    first = latency[0][0];
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      if (latency[receiver][0] == first && latency[receiver][1] == first && first <= LATENCY_LIMIT) begin
        $display("RESULT receiver %0d latency %0d ok", receiver, latency[receiver][0]);
      end else begin
        $display("RESULT receiver %0d latency %0d and %0d against %0d of receiver 0, limit %0d FAIL",
                 receiver, latency[receiver][0], latency[receiver][1], first, LATENCY_LIMIT);
        failed++;
      end
    end
    if (first == LATENCY_DESIGN) begin
      $display("RESULT design latency %0d ok", first);
    end else begin
      $display("RESULT design latency %0d against %0d FAIL", first, LATENCY_DESIGN);
      failed++;
    end

    if (failed > 0) begin
      $error("sample latency wrong in %0d results", failed);
      $display("CHECK FAIL sample latency");
    end else begin
      $display("CHECK PASS sample latency");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("no verdict after 100 us");
    $display("CHECK FAIL sample latency");
    $finish;
  end

endmodule
