`timescale 1ns / 1ps

module lag_accum_split_tb;

  import calcorr_pkg::*;

  // widths as the slice derives them
  localparam int PRODUCTS_MAX = DWELL_MAX - BLANK_CYCLES - ONEBIT_LAGS;
  localparam int ONEBIT_WIDTH = $clog2(PRODUCTS_MAX + 1) + 1;
  localparam int TWOBIT_WIDTH = $clog2(9 * PRODUCTS_MAX + 1) + 1;
  localparam int TWOBIT_FIRST = ONEBIT_LAGS / 2 - TWOBIT_LAGS / 2;

  // split points of the RTL, used only to count crossings
  localparam int ONEBIT_SPLIT = 3;
  localparam int TWOBIT_SPLIT = 5;

  localparam int ERRORS_SHOWN = 12;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           sample_negative = 1'b0;
  logic                           sample_large = 1'b0;
  logic                           integrate = 1'b0;
  logic [ONEBIT_LAGS-1:0]         ref_negative = '0;
  logic [TWOBIT_LAGS-1:0]         ref_large = '0;
  logic                           onebit_shift = 1'b0;
  logic                           twobit_shift = 1'b0;
  logic signed [ONEBIT_WIDTH-1:0] onebit_head;
  logic signed [TWOBIT_WIDTH-1:0] twobit_head;

  lag_accum #(
    .ONEBIT_WIDTH (ONEBIT_WIDTH),
    .TWOBIT_WIDTH (TWOBIT_WIDTH)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_negative (sample_negative),
    .sample_large    (sample_large),
    .integrate       (integrate),
    .ref_negative    (ref_negative),
    .ref_large       (ref_large),
    .onebit_shift    (onebit_shift),
    .twobit_shift    (twobit_shift),
    .onebit_head     (onebit_head),
    .twobit_head     (twobit_head),
    .scan_en         (1'b0)
  );

  always #5 clk = !clk;

  // reference model with unsplit sums
  logic signed [ONEBIT_WIDTH-1:0] onebit_sum [ONEBIT_LAGS];
  logic signed [TWOBIT_WIDTH-1:0] twobit_sum [TWOBIT_LAGS];
  logic signed [ONEBIT_WIDTH-1:0] onebit_product [ONEBIT_LAGS];
  logic signed [TWOBIT_WIDTH-1:0] twobit_product [TWOBIT_LAGS];
  logic                           model_valid;

  function automatic int twobit_value(input logic negative, input logic reference_big, input logic sample_big);
    int magnitude;
    magnitude = (reference_big && sample_big) ? 9 : (reference_big || sample_big) ? 3 : 1;
    return negative ? -magnitude : magnitude;
  endfunction

  always @(posedge clk) begin
    for (int j = 0; j < ONEBIT_LAGS; j++) begin
      onebit_product[j] <= (ref_negative[j] ^ sample_negative) ? -1 : 1;
    end
    for (int j = 0; j < TWOBIT_LAGS; j++) begin
      twobit_product[j] <= TWOBIT_WIDTH'(twobit_value(ref_negative[TWOBIT_FIRST + j] ^ sample_negative,
                                                      ref_large[j], sample_large));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_valid <= 1'b0;
      for (int j = 0; j < ONEBIT_LAGS; j++) begin
        onebit_sum[j] <= '0;
      end
      for (int j = 0; j < TWOBIT_LAGS; j++) begin
        twobit_sum[j] <= '0;
      end
    end else begin
      model_valid <= integrate;

      if (onebit_shift) begin
        for (int j = 0; j < ONEBIT_LAGS - 1; j++) begin
          onebit_sum[j] <= onebit_sum[j+1];
        end
        onebit_sum[ONEBIT_LAGS-1] <= '0;
      end else if (model_valid) begin
        for (int j = 0; j < ONEBIT_LAGS; j++) begin
          onebit_sum[j] <= onebit_sum[j] + onebit_product[j];
        end
      end

      if (twobit_shift) begin
        for (int j = 0; j < TWOBIT_LAGS - 1; j++) begin
          twobit_sum[j] <= twobit_sum[j+1];
        end
        twobit_sum[TWOBIT_LAGS-1] <= '0;
      end else if (model_valid) begin
        for (int j = 0; j < TWOBIT_LAGS; j++) begin
          twobit_sum[j] <= twobit_sum[j] + twobit_product[j];
        end
      end
    end
  end

  // crossings of the split points and of zero, and the extremes reached
  int onebit_up [ONEBIT_LAGS];
  int onebit_down [ONEBIT_LAGS];
  int onebit_zero [ONEBIT_LAGS];
  int twobit_up [TWOBIT_LAGS];
  int twobit_down [TWOBIT_LAGS];
  int twobit_zero [TWOBIT_LAGS];
  int onebit_highest = 0;
  int onebit_lowest = 0;
  int twobit_highest = 0;
  int twobit_lowest = 0;

  always @(posedge clk) begin
    int previous;
    int updated;
    if (rst_n && model_valid && !onebit_shift) begin
      for (int j = 0; j < ONEBIT_LAGS; j++) begin
        previous = int'(onebit_sum[j]);
        updated = previous + int'(onebit_product[j]);
        if ((updated >>> ONEBIT_SPLIT) > (previous >>> ONEBIT_SPLIT)) onebit_up[j]++;
        if ((updated >>> ONEBIT_SPLIT) < (previous >>> ONEBIT_SPLIT)) onebit_down[j]++;
        if ((updated < 0) != (previous < 0)) onebit_zero[j]++;
        if (updated > onebit_highest) onebit_highest = updated;
        if (updated < onebit_lowest) onebit_lowest = updated;
      end
    end
    if (rst_n && model_valid && !twobit_shift) begin
      for (int j = 0; j < TWOBIT_LAGS; j++) begin
        previous = int'(twobit_sum[j]);
        updated = previous + int'(twobit_product[j]);
        if ((updated >>> TWOBIT_SPLIT) > (previous >>> TWOBIT_SPLIT)) twobit_up[j]++;
        if ((updated >>> TWOBIT_SPLIT) < (previous >>> TWOBIT_SPLIT)) twobit_down[j]++;
        if ((updated < 0) != (previous < 0)) twobit_zero[j]++;
        if (updated > twobit_highest) twobit_highest = updated;
        if (updated < twobit_lowest) twobit_lowest = updated;
      end
    end
  end

  // comparison in every cycle
  int    errors = 0;
  int    dwell = 0;
  string phase = "reset";
  string activity = "reset";

  task automatic report(input string what, input int got, input int expected);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("FAIL %s in dwell %0d, %s: got %0d, expected %0d", what, dwell, phase, got, expected);
    end
  endtask

  always @(negedge clk) begin
    logic signed [ONEBIT_WIDTH-1:0] onebit_read;
    logic signed [TWOBIT_WIDTH-1:0] twobit_read;
    if (rst_n) begin
      if (onebit_head !== onebit_sum[0]) report("one-bit head", int'(onebit_head), int'(onebit_sum[0]));
      if (twobit_head !== twobit_sum[0]) report("two-bit head", int'(twobit_head), int'(twobit_sum[0]));
      for (int j = 0; j < ONEBIT_LAGS; j++) begin
        onebit_read = {dut.onebit_upper[j], dut.onebit_lower[j]};
        if (onebit_read !== onebit_sum[j]) report($sformatf("one-bit lag %0d", j), int'(onebit_read), int'(onebit_sum[j]));
      end
      for (int j = 0; j < TWOBIT_LAGS; j++) begin
        twobit_read = {dut.twobit_upper[j], dut.twobit_lower[j]};
        if (twobit_read !== twobit_sum[j]) report($sformatf("two-bit lag %0d", j), int'(twobit_read), int'(twobit_sum[j]));
      end
    end
  end

  // stimulus
  // Sums as the stimulus has issued them, which the crafted dwells steer by.
  int onebit_plan [ONEBIT_LAGS];
  int twobit_plan [TWOBIT_LAGS];
  int products;
  int drop_percent;
  string dwell_name;

  // Inputs change 1 ns after the clock edge, as behind a flip-flop. Inputs
  // that change in the edge's own time step race the latches of the clock
  // gates in some simulators.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic clear_plan();
    for (int j = 0; j < ONEBIT_LAGS; j++) onebit_plan[j] = 0;
    for (int j = 0; j < TWOBIT_LAGS; j++) twobit_plan[j] = 0;
    products = 0;
  endtask

  // one cycle without a product, other inputs random
  task automatic idle();
    next_cycle();
    phase = activity;
    integrate = 1'b0;
    sample_negative = 1'($urandom);
    sample_large = 1'($urandom);
    ref_negative = ONEBIT_LAGS'({$urandom, $urandom});
    ref_large = TWOBIT_LAGS'($urandom);
    onebit_shift = 1'b0;
    twobit_shift = 1'b0;
  endtask

  // one product, with the sign of every one-bit lag given. The two-bit lags
  // take the sign of the one-bit lag they overlap.
  task automatic product(input logic [ONEBIT_LAGS-1:0] negative, input logic sample_big,
                         input logic [TWOBIT_LAGS-1:0] reference_big);
    logic flip;
    if ($urandom_range(99) < drop_percent) repeat ($urandom_range(1, 12)) idle();
    flip = 1'($urandom);
    next_cycle();
    phase = activity;
    integrate = 1'b1;
    sample_negative = flip;
    ref_negative = negative ^ {ONEBIT_LAGS{flip}};
    sample_large = sample_big;
    ref_large = reference_big;
    onebit_shift = 1'b0;
    twobit_shift = 1'b0;
    for (int j = 0; j < ONEBIT_LAGS; j++) begin
      onebit_plan[j] += negative[j] ? -1 : 1;
    end
    for (int j = 0; j < TWOBIT_LAGS; j++) begin
      twobit_plan[j] += twobit_value(negative[TWOBIT_FIRST + j], reference_big[j], sample_big);
    end
    products++;
  endtask

  task automatic begin_dwell(input string name, input int drops);
    dwell++;
    activity = "integration";
    dwell_name = name;
    drop_percent = drops;
    clear_plan();
  endtask

  // dump shift as the dump engine drives it
  // At least one idle cycle must follow the last product, so that no product
  // is valid in the first shift cycle.
  task automatic close_dwell(input int lead);
    int onebit_low;
    int onebit_high;
    int twobit_low;
    int twobit_high;
    repeat (lead) idle();

    for (int k = 0; k < ONEBIT_LAGS; k++) begin
      next_cycle();
      phase = $sformatf("%0d one-bit shifts done", k);
      integrate = 1'b0;
      onebit_shift = 1'b1;
      twobit_shift = 1'b0;

      // the last product has landed, and the first shift has not
      if (k == 0) begin
        @(negedge clk);
        onebit_low = int'(onebit_sum[0]);
        onebit_high = int'(onebit_sum[0]);
        twobit_low = int'(twobit_sum[0]);
        twobit_high = int'(twobit_sum[0]);
        for (int j = 0; j < ONEBIT_LAGS; j++) begin
          if (int'(onebit_sum[j]) < onebit_low) onebit_low = int'(onebit_sum[j]);
          if (int'(onebit_sum[j]) > onebit_high) onebit_high = int'(onebit_sum[j]);
        end
        for (int j = 0; j < TWOBIT_LAGS; j++) begin
          if (int'(twobit_sum[j]) < twobit_low) twobit_low = int'(twobit_sum[j]);
          if (int'(twobit_sum[j]) > twobit_high) twobit_high = int'(twobit_sum[j]);
        end
        $display("dwell %0d %s: %0d products, one-bit %0d to %0d, two-bit %0d to %0d",
                 dwell, dwell_name, products, onebit_low, onebit_high, twobit_low, twobit_high);
      end
    end

    for (int k = 0; k < TWOBIT_LAGS; k++) begin
      next_cycle();
      phase = $sformatf("%0d two-bit shifts done", k);
      onebit_shift = 1'b0;
      twobit_shift = 1'b1;
    end
    activity = "after the dump";
  endtask

  // lag 0 and lag 1 of both kinds end at the two values given
  task automatic pair_dwell(input int first, input int second, input int count);
    logic [ONEBIT_LAGS-1:0] negative;
    begin_dwell($sformatf("lag 0 at %0d, lag 1 at %0d", first, second), 0);
    for (int k = 0; k < count; k++) begin
      negative = ONEBIT_LAGS'({$urandom, $urandom});
      negative[0] = k >= (count + first) / 2;
      negative[1] = k < (count - second) / 2;
      negative[TWOBIT_FIRST] = negative[0];
      negative[TWOBIT_FIRST + 1] = negative[1];
      product(negative, 1'b0, '0);
    end
  endtask

  // every lag walks between random turning points, so its sum crosses the
  // split points and zero in both directions
  task automatic walk_dwell(input int count, input int onebit_span, input int twobit_span, input int drops);
    int onebit_target [ONEBIT_LAGS];
    int twobit_target [TWOBIT_LAGS];
    logic [ONEBIT_LAGS-1:0] negative;
    logic [TWOBIT_LAGS-1:0] reference_big;
    logic sample_big;
    begin_dwell($sformatf("walk within %0d and %0d", onebit_span, twobit_span), drops);
    for (int j = 0; j < ONEBIT_LAGS; j++) onebit_target[j] = $urandom_range(2 * onebit_span) - onebit_span;
    for (int j = 0; j < TWOBIT_LAGS; j++) twobit_target[j] = $urandom_range(2 * twobit_span) - twobit_span;
    for (int k = 0; k < count; k++) begin
      for (int j = 0; j < ONEBIT_LAGS; j++) begin
        if (onebit_plan[j] == onebit_target[j]) onebit_target[j] = $urandom_range(2 * onebit_span) - onebit_span;
        negative[j] = onebit_plan[j] > onebit_target[j];
      end
      for (int j = 0; j < TWOBIT_LAGS; j++) begin
        if ((twobit_plan[j] - twobit_target[j]) inside {[-9:9]}) twobit_target[j] = $urandom_range(2 * twobit_span) - twobit_span;
        negative[TWOBIT_FIRST + j] = twobit_plan[j] > twobit_target[j];
      end
      sample_big = 1'($urandom);
      reference_big = TWOBIT_LAGS'($urandom);
      product(negative, sample_big, reference_big);
    end
  endtask

  task automatic random_dwell(input int count, input int drops);
    begin_dwell("random", drops);
    for (int k = 0; k < count; k++) begin
      product(ONEBIT_LAGS'({$urandom, $urandom}), 1'($urandom), TWOBIT_LAGS'($urandom));
    end
  endtask

  // the longest dwell with a fixed sign on every lag and the largest
  // two-bit step, which reaches the widest sums
  task automatic extreme_dwell(input string name, input logic [ONEBIT_LAGS-1:0] negative, input int drops);
    begin_dwell(name, drops);
    for (int k = 0; k < PRODUCTS_MAX; k++) begin
      product(negative, 1'b1, '1);
    end
  endtask

  function automatic logic [ONEBIT_LAGS-1:0] alternate(input logic odd_negative);
    logic [ONEBIT_LAGS-1:0] negative;
    for (int j = 0; j < ONEBIT_LAGS; j++) negative[j] = (j % 2 == 1) == odd_negative;
    return negative;
  endfunction

  // coverage of the stimulus
  task automatic check_coverage();
    int missing = 0;
    for (int j = 0; j < ONEBIT_LAGS; j++) begin
      if (onebit_up[j] == 0 || onebit_down[j] == 0 || onebit_zero[j] == 0) missing++;
    end
    for (int j = 0; j < TWOBIT_LAGS; j++) begin
      if (twobit_up[j] == 0 || twobit_down[j] == 0 || twobit_zero[j] == 0) missing++;
    end
    $display("one-bit lag 0: %0d carries, %0d borrows, %0d zero crossings", onebit_up[0], onebit_down[0], onebit_zero[0]);
    $display("two-bit lag 0: %0d carries, %0d borrows, %0d zero crossings", twobit_up[0], twobit_down[0], twobit_zero[0]);
    $display("sums reached: one-bit %0d to %0d, two-bit %0d to %0d",
             onebit_lowest, onebit_highest, twobit_lowest, twobit_highest);
    if (missing != 0) begin
      errors++;
      $display("FAIL stimulus: %0d lags without a carry, a borrow or a zero crossing", missing);
    end
    if (onebit_highest != PRODUCTS_MAX || onebit_lowest != -PRODUCTS_MAX
        || twobit_highest != 9 * PRODUCTS_MAX || twobit_lowest != -9 * PRODUCTS_MAX) begin
      errors++;
      $display("FAIL stimulus: the sums do not reach plus and minus the longest dwell");
    end
  endtask

  initial begin
    $display("%0d one-bit lags of %0d bits, %0d two-bit lags of %0d bits",
             ONEBIT_LAGS, ONEBIT_WIDTH, TWOBIT_LAGS, TWOBIT_WIDTH);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) idle();

    pair_dwell(39, -3, 41);
    close_dwell(1);
    pair_dwell(40, -4, 40);
    close_dwell(3);
    walk_dwell(PRODUCTS_MAX, 70, 300, 0);
    close_dwell(1);
    extreme_dwell("all positive", '0, 0);
    close_dwell(2);
    extreme_dwell("alternate, odd lags negative", alternate(1'b1), 0);
    close_dwell(1);
    walk_dwell(700, 20, 80, 10);
    close_dwell(4);
    extreme_dwell("all negative", '1, 3);
    close_dwell(1);
    extreme_dwell("alternate, even lags negative", alternate(1'b0), 0);
    close_dwell(3);
    random_dwell(500, 5);
    close_dwell(1);

    // reset in the middle of a dwell, with no product in flight
    random_dwell(300, 0);
    repeat (2) idle();
    @(negedge clk);
    rst_n = 1'b0;
    activity = "reset";
    $display("reset in dwell %0d after %0d products", dwell, products);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    random_dwell(PRODUCTS_MAX, 20);
    close_dwell(1);

    walk_dwell(PRODUCTS_MAX, 300, 2000, 2);
    close_dwell(2);
    for (int n = 0; n < 6; n++) begin
      walk_dwell($urandom_range(60, 400), 12, 40, 15);
      close_dwell($urandom_range(1, 4));
    end
    repeat (4) idle();

    check_coverage();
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
