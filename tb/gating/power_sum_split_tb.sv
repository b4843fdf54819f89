`timescale 1ns / 1ps

module power_sum_split_tb;

  import calcorr_pkg::*;

  localparam int WINDOW_MAX = DWELL_MAX - BLANK_CYCLES;
  localparam int SUM_BITS = $clog2(WINDOW_MAX * 1024 + 1);
  localparam int MIDDLE = RECEIVERS / 2;

  // split point of the RTL, used only to count carries
  localparam int SUM_SPLIT = 11;

  // the block's own read-add-write of a dump is over by then
  localparam int READ_DELAY = 30;

  localparam int ERRORS_SHOWN = 12;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [RECEIVERS*6-1:0] rx_sample = '0;
  logic [5:0]             ref_sample = '0;
  logic                   window = 1'b0;
  logic                   dump = 1'b0;
  logic [1:0]             dump_state = '0;
  logic                   dump_half = 1'b0;
  logic                   dump_first = 1'b0;
  logic                   rd_en = 1'b0;
  logic [7:0]             rd_addr = '0;
  logic [31:0]            rd_data;

  power_det dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_sample    (rx_sample),
    .ref_sample   (ref_sample),
    .window       (window),
    .dump         (dump),
    .dump_state   (dump_state),
    .dump_half    (dump_half),
    .dump_first   (dump_first),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .bist_en      (1'b0),
    .bist_rd_en   (1'b0),
    .bist_rd_addr (8'd0),
    .bist_wr_en   (1'b0),
    .bist_wr_addr (8'd0),
    .bist_wr_data (32'd0),
    .scan_en      (1'b0)
  );

  always #5 clk = !clk;

  // chain order from west to east: receivers 0 to 7, the reference, receivers 8 to 15
  function automatic int input_at(input int position);
    if (position < MIDDLE) return position;
    if (position == MIDDLE) return RECEIVERS;
    return position - 1;
  endfunction

  function automatic logic [5:0] sample_of(input int source);
    if (source == RECEIVERS) return ref_sample;
    return rx_sample[6*source +: 6];
  endfunction

  // reference model with unsplit sums
  logic [SUM_BITS-1:0] model_sum [POWER_INPUTS];
  logic [10:0]         model_square [POWER_INPUTS];
  logic [1:0]          window_delay;
  logic [1:0]          shift_delay;
  logic [4:0]          shift_left;
  logic                shift_source;
  logic                model_window;
  logic                model_shift;

  assign shift_source = dump || (shift_left != 5'd0);
  assign model_window = window_delay[1];
  assign model_shift = shift_delay[1];

  always @(posedge clk) begin
    for (int p = 0; p < POWER_INPUTS; p++) begin
      model_square[p] <= 11'($signed(sample_of(input_at(p))) * $signed(sample_of(input_at(p))));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_delay <= '0;
      shift_delay <= '0;
      shift_left <= '0;
      for (int p = 0; p < POWER_INPUTS; p++) begin
        model_sum[p] <= '0;
      end
    end else begin
      window_delay <= {window_delay[0], window};
      shift_delay <= {shift_delay[0], shift_source};
      if (dump) begin
        shift_left <= 5'(POWER_INPUTS - 1);
      end else if (shift_left != 5'd0) begin
        shift_left <= shift_left - 5'd1;
      end

      if (model_shift) begin
        model_sum[0] <= '0;
        for (int p = 1; p < POWER_INPUTS; p++) begin
          model_sum[p] <= model_sum[p-1];
        end
      end else if (model_window) begin
        for (int p = 0; p < POWER_INPUTS; p++) begin
          model_sum[p] <= model_sum[p] + SUM_BITS'(model_square[p]);
        end
      end
    end
  end

  // words the dumps leave in the SRAM
  // The final sums are taken at the first shift edge, with the dump fields of
  // the dump pulse.
  logic [31:0] stored [256];
  logic [1:0]  stored_state;
  logic        stored_half;
  logic        stored_first;
  logic        shift_seen;

  always @(posedge clk) begin
    logic [7:0] address;
    if (dump) begin
      stored_state <= dump_state;
      stored_half <= dump_half;
      stored_first <= dump_first;
    end
    shift_seen <= rst_n && model_shift;
    if (rst_n && model_shift && !shift_seen) begin
      for (int p = 0; p < POWER_INPUTS; p++) begin
        address = {stored_half, stored_state, 5'(input_at(p))};
        stored[address] = (stored_first ? 32'd0 : stored[address]) + 32'(model_sum[p]);
      end
    end
  end

  // carries out of the lower part, and the largest sum
  int carries [POWER_INPUTS];
  int highest = 0;

  always @(posedge clk) begin
    int updated;
    if (rst_n && model_window && !model_shift) begin
      for (int p = 0; p < POWER_INPUTS; p++) begin
        updated = int'(model_sum[p]) + int'(model_square[p]);
        if ((updated >> SUM_SPLIT) != (int'(model_sum[p]) >> SUM_SPLIT)) carries[p]++;
        if (updated > highest) highest = updated;
      end
    end
  end

  // comparison in every cycle
  int    errors = 0;
  int    dwell = 0;
  int    words_read = 0;
  string phase = "reset";

  task automatic report(input string what, input longint got, input longint expected);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("FAIL %s in dwell %0d, %s: got %0d, expected %0d", what, dwell, phase, got, expected);
    end
  endtask

  int east_shifts = 0;

  always @(posedge clk) begin
    east_shifts <= (rst_n && model_shift) ? east_shifts + 1 : 0;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (model_shift && dut.sum[POWER_INPUTS-1] !== model_sum[POWER_INPUTS-1]) begin
        report($sformatf("east end after %0d shifts", east_shifts), longint'(dut.sum[POWER_INPUTS-1]),
               longint'(model_sum[POWER_INPUTS-1]));
      end
      for (int p = 0; p < POWER_INPUTS; p++) begin
        if (dut.sum[p] !== model_sum[p]) begin
          report($sformatf("detector %0d (input %0d)", p, input_at(p)), longint'(dut.sum[p]), longint'(model_sum[p]));
        end
      end
    end
  end

  // readback, two cycles from request to data
  logic [1:0]      read_valid = '0;
  logic [1:0][7:0] read_address;

  always @(posedge clk) begin
    read_valid <= {read_valid[0], rd_en};
    read_address <= {read_address[0], rd_addr};
  end

  always @(negedge clk) begin
    if (rst_n && read_valid[1]) begin
      words_read++;
      if (rd_data !== stored[read_address[1]]) begin
        report($sformatf("SRAM word %h", read_address[1]), longint'(rd_data), longint'(stored[read_address[1]]));
      end
    end
  end

  // stimulus
  // Inputs change 1 ns after the clock edge, as behind a flip-flop. Inputs
  // that change in the edge's own time step race the latches of the clock
  // gates in some simulators.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  typedef enum {ZERO, SMALL, RANDOM, LARGE, FULL} level_t;

  level_t level [POWER_INPUTS];
  int     gap_percent = 0;

  function automatic logic [5:0] draw(input level_t kind);
    case (kind)
      ZERO:    return 6'd0;
      SMALL:   return 6'($signed($urandom_range(4)) - 2);
      RANDOM:  return 6'($urandom);
      LARGE:   return 6'(($urandom_range(1) != 0) ? 6'($signed($urandom_range(3)) - 32) : 6'($urandom_range(28, 31)));
      default: return 6'h20;
    endcase
  endfunction

  task automatic draw_samples();
    for (int p = 0; p < POWER_INPUTS; p++) begin
      if (input_at(p) == RECEIVERS) begin
        ref_sample = draw(level[p]);
      end else begin
        rx_sample[6*input_at(p) +: 6] = draw(level[p]);
      end
    end
  endtask

  task automatic read_words(input logic half, input logic [1:0] state);
    for (int i = 0; i <= RECEIVERS; i++) begin
      next_cycle();
      rd_en = 1'b1;
      rd_addr = {half, state, 5'(i)};
    end
    next_cycle();
    rd_en = 1'b0;
  endtask

  // A window, the dump pulse in the cycle after it as the Walsh sequencer
  // drives it, and the blanking. The SRAM is read back during the blanking or
  // the next window.
  task automatic run_dwell(input string name, input int length, input int blank,
                           input logic [1:0] state, input logic half, input logic first);
    dwell++;
    phase = "window";
    dump_state = state;
    dump_half = half;
    dump_first = first;
    for (int k = 0; k < length; k++) begin
      if (gap_percent > 0 && k > 0 && $urandom_range(99) < gap_percent) begin
        repeat ($urandom_range(1, 12)) begin
          next_cycle();
          window = 1'b0;
          draw_samples();
        end
      end
      next_cycle();
      window = 1'b1;
      draw_samples();
    end

    // the window of a cycle takes the sample of the cycle after it
    next_cycle();
    window = 1'b0;
    dump = 1'b1;
    draw_samples();
    set_levels(RANDOM);
    next_cycle();
    dump = 1'b0;
    draw_samples();
    next_cycle();
    draw_samples();

    @(negedge clk);
    phase = "dump";
    $display("dwell %0d %s: window of %0d, state %0d half %0d%s, sums %0d to %0d", dwell, name, length,
             state, half, first ? " first" : "", lowest_sum(), highest_sum());

    fork
      begin
        automatic logic       read_half = half;
        automatic logic [1:0] read_state = state;
        repeat (READ_DELAY) next_cycle();
        read_words(read_half, read_state);
      end
    join_none

    repeat (blank - 3) begin
      next_cycle();
      draw_samples();
    end
  endtask

  function automatic longint lowest_sum();
    longint value = longint'(model_sum[0]);
    for (int p = 1; p < POWER_INPUTS; p++) if (longint'(model_sum[p]) < value) value = longint'(model_sum[p]);
    return value;
  endfunction

  function automatic longint highest_sum();
    longint value = longint'(model_sum[0]);
    for (int p = 1; p < POWER_INPUTS; p++) if (longint'(model_sum[p]) > value) value = longint'(model_sum[p]);
    return value;
  endfunction

  task automatic set_levels(input level_t kind);
    for (int p = 0; p < POWER_INPUTS; p++) level[p] = kind;
  endtask

  task automatic mix_levels();
    for (int p = 0; p < POWER_INPUTS; p++) level[p] = level_t'($urandom_range(4));
  endtask

  // neighbours in the chain at the two ends of the range
  task automatic alternate_levels(input int odd);
    for (int p = 0; p < POWER_INPUTS; p++) level[p] = (p % 2 == odd) ? FULL : ZERO;
  endtask

  initial begin
    int missing;
    $display("%0d power sums of %0d bits", POWER_INPUTS, SUM_BITS);
    set_levels(RANDOM);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) next_cycle();

    set_levels(LARGE);
    run_dwell("carries", 300, BLANK_CYCLES, 2'd0, 1'b0, 1'b1);
    mix_levels();
    run_dwell("mixed levels", 480, BLANK_CYCLES, 2'd1, 1'b0, 1'b1);
    alternate_levels(0);
    run_dwell("full scale at even positions", WINDOW_MAX, BLANK_CYCLES, 2'd2, 1'b0, 1'b1);
    set_levels(FULL);
    run_dwell("full scale", WINDOW_MAX, BLANK_CYCLES, 2'd3, 1'b0, 1'b1);
    alternate_levels(1);
    run_dwell("full scale at odd positions", WINDOW_MAX, BLANK_CYCLES, 2'd2, 1'b0, 1'b0);
    set_levels(SMALL);
    run_dwell("small", 200, BLANK_CYCLES, 2'd0, 1'b0, 1'b0);
    set_levels(LARGE);
    run_dwell("carries", WINDOW_MAX, BLANK_CYCLES, 2'd3, 1'b0, 1'b0);

    // The window drops without a dump, which the sequencer never does, so that
    // a sum that moves outside its window is seen.
    set_levels(LARGE);
    gap_percent = 4;
    run_dwell("carries, window gaps", 800, BLANK_CYCLES, 2'd1, 1'b0, 1'b0);
    gap_percent = 0;
    for (int n = 0; n < 12; n++) begin
      mix_levels();
      run_dwell("mixed levels", $urandom_range(40, 600), $urandom_range(20, BLANK_CYCLES),
                2'(n), 1'b1, n < 4);
    end
    set_levels(ZERO);
    run_dwell("zero", 64, BLANK_CYCLES, 2'd1, 1'b1, 1'b1);
    repeat (READ_DELAY + 2 * POWER_INPUTS) next_cycle();

    // coverage of the stimulus
    missing = 0;
    for (int p = 0; p < POWER_INPUTS; p++) if (carries[p] < 100) missing++;
    $display("detector 0: %0d carries, largest sum %0d, %0d SRAM words read", carries[0], highest, words_read);
    if (missing != 0) begin
      errors++;
      $display("FAIL stimulus: %0d detectors with fewer than 100 carries", missing);
    end
    if (highest != WINDOW_MAX * 1024) begin
      errors++;
      $display("FAIL stimulus: the largest sum is %0d, not %0d", highest, WINDOW_MAX * 1024);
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
