`timescale 1ns / 1ps

module crossing_take_tb;

  // the configuration item: commit flag, address and data
  localparam int WIDTH = 41;
  localparam int DRAIN_TIMEOUT = 400;
  localparam int ERRORS_SHOWN = 12;

  logic             src_clk = 1'b0;
  logic             src_rst_n = 1'b0;
  logic             src_valid = 1'b0;
  logic             src_ready;
  logic [WIDTH-1:0] src_data = '0;
  logic             dst_clk = 1'b0;
  logic             dst_rst_n = 1'b0;
  logic             dst_valid;
  logic             dst_ready = 1'b0;
  logic [WIDTH-1:0] dst_data;

  handshake_crossing #(
    .WIDTH (WIDTH)
  ) dut (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_clear (1'b0),
    .src_valid (src_valid),
    .src_ready (src_ready),
    .src_data  (src_data),
    .dst_clk   (dst_clk),
    .dst_rst_n (dst_rst_n),
    .dst_clear (1'b0),
    .dst_valid (dst_valid),
    .dst_ready (dst_ready),
    .dst_data  (dst_data),
    .scan_en   (1'b0)
  );

  // link and sample clocks to begin with
  realtime src_half = 10.0;
  realtime dst_half = 3.7035;

  always #(src_half) src_clk = !src_clk;
  always #(dst_half) dst_clk = !dst_clk;

  // scoreboard
  // Both sides are sampled at their falling edges, between the rising edges
  // that move the handshake.
  logic [WIDTH-1:0] sent [$];
  logic [WIDTH-1:0] held = '0;
  logic             valid_before = 1'b0;
  logic             ready_before = 1'b0;
  int               accepted = 0;
  int               delivered = 0;
  int               errors = 0;
  string            phase = "reset";

  task automatic report(input string what);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("FAIL %s, after item %0d, %s", what, delivered, phase);
  endtask

  logic src_moved = 1'b0;

  always @(negedge src_clk) begin
    src_moved = src_rst_n && src_valid && src_ready;
    if (src_moved) begin
      sent.push_back(src_data);
      accepted++;
    end
  end

  always @(negedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      held = '0;
      valid_before = 1'b0;
      ready_before = 1'b0;
    end else begin
      if (dst_valid === 1'b1 && !valid_before) begin
        if (sent.size() == 0) begin
          report($sformatf("destination took 0x%0h that was never sent", dst_data));
        end else begin
          if (dst_data !== sent[0]) report($sformatf("destination took 0x%0h, expected 0x%0h", dst_data, sent[0]));
          void'(sent.pop_front());
        end
        delivered++;
        held = dst_data;
      end else if (dst_data !== held) begin
        report($sformatf("destination data 0x%0h replaced 0x%0h without a take", dst_data, held));
        held = dst_data;
      end
      if (valid_before && !ready_before && dst_valid !== 1'b1) report("destination valid dropped before ready");
      if (dst_valid !== 1'b1 && dst_valid !== 1'b0) report("destination valid unknown");
      valid_before = dst_valid === 1'b1;
      ready_before = dst_ready;
    end
  end

  // source
  logic [WIDTH-1:0] last_item = '0;
  int               idle_percent = 0;
  int               ready_percent = 100;
  bit               source_on = 0;
  bit               sink_on = 1;

  // Data that no valid qualifies is noise, so that a register that loads
  // without a transfer is seen.
  always @(posedge src_clk) begin
    #1;
    if (!src_valid || src_moved) begin
      if (source_on && $urandom_range(99) >= idle_percent) begin
        src_valid = 1'b1;
        src_data = WIDTH'({$urandom, $urandom});
        if (src_data == last_item) src_data = ~src_data;
        last_item = src_data;
      end else begin
        src_valid = 1'b0;
        src_data = WIDTH'({$urandom, $urandom});
      end
    end
  end

  // destination
  always @(posedge dst_clk) begin
    #1;
    dst_ready = sink_on && $urandom_range(99) < ready_percent;
  end

  task automatic drain();
    int waited = 0;
    source_on = 0;
    sink_on = 1;
    ready_percent = 100;
    while ((src_valid || sent.size() != 0 || dst_valid) && waited < DRAIN_TIMEOUT) begin
      @(negedge dst_clk);
      waited++;
    end
    if (waited == DRAIN_TIMEOUT) report("traffic did not drain");
    repeat (12) @(negedge src_clk);
  endtask

  task automatic run(input string name, input int items, input int idle, input int ready);
    int target;
    phase = name;
    idle_percent = idle;
    ready_percent = ready;
    target = accepted + items;
    source_on = 1;
    while (accepted < target) @(negedge src_clk);
    drain();
  endtask

  task automatic set_clocks(input realtime source_period, input realtime destination_period);
    src_half = source_period / 2.0;
    dst_half = destination_period / 2.0;
    repeat (4) @(negedge src_clk);
    repeat (4) @(negedge dst_clk);
  endtask

  initial begin
    repeat (3) @(negedge src_clk);
    src_rst_n = 1'b1;
    @(negedge dst_clk);
    dst_rst_n = 1'b1;

    run("link to sample clock", 60, 0, 100);
    run("link to sample clock, stalls", 60, 30, 35);
    run("link to sample clock, destination slow", 40, 0, 8);

    set_clocks(7.407, 20.0);
    run("fast source", 60, 0, 100);
    run("fast source, stalls", 60, 40, 30);

    set_clocks(10.0, 10.37);
    run("close periods", 80, 20, 60);

    // each reset alone between items, with an item offered as it ends
    set_clocks(20.0, 7.407);
    phase = "destination reset";
    @(negedge dst_clk);
    dst_rst_n = 1'b0;
    repeat (3) @(negedge dst_clk);
    @(posedge dst_clk);
    #1;
    dst_rst_n = 1'b1;
    run("after the destination reset", 20, 0, 70);

    phase = "source reset";
    @(negedge src_clk);
    src_rst_n = 1'b0;
    repeat (2) @(negedge src_clk);
    @(posedge src_clk);
    source_on = 1;
    #1;
    src_rst_n = 1'b1;
    run("after the source reset", 20, 0, 70);

    $display("%0d items sent, %0d taken", accepted, delivered);
    if (delivered != accepted) begin
      errors++;
      $display("FAIL %0d items sent, %0d taken", accepted, delivered);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
