`timescale 1ns / 1ps

module rxquad_tb;

  import calcorr_pkg::*;
  import calcorr_model::*;

  localparam int SLICES = RECEIVERS / PARTITIONS;

  // memory test run: ten operations on each of 256 words, and the bound on done
  localparam int MARCH_CYCLES = 2560;
  localparam int DONE_CYCLES = 2600;
  localparam int STOP_CYCLES = 1000;
  localparam int RELEASE_CYCLES = 64;

  // window spacing, longer than the 56 cycles that a dump may own
  localparam int SETTLE_CYCLES = 40;
  localparam int DUMP_GAP_CYCLES = 80;

  logic        clk_sample;
  logic        rst_sample_n;
  logic        rst_bist_n;
  logic [1:0]  part_id;
  logic [23:0] rx_data;
  logic [31:0] aligned_data;
  logic [1:0]  ref_q;
  logic        ctl_integrate;
  logic        ctl_dump;
  logic [1:0]  ctl_state;
  logic        ctl_half;
  logic        ctl_first;
  logic        ctl_apply;
  logic        ctl_revert;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        req_valid_in;
  logic [3:0]  req_rx_in;
  logic [7:0]  req_addr_in;
  logic        req_valid_out;
  logic [3:0]  req_rx_out;
  logic [7:0]  req_addr_out;
  logic        rsp_valid_in;
  logic [31:0] rsp_data_in;
  logic        rsp_valid_out;
  logic [31:0] rsp_data_out;
  logic        bist_run;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rxquad dut (
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .rst_bist_n    (rst_bist_n),
    .part_id       (part_id),
    .rx_data       (rx_data),
    .aligned_data  (aligned_data),
    .ref_q         (ref_q),
    .ctl_integrate (ctl_integrate),
    .ctl_dump      (ctl_dump),
    .ctl_state     (ctl_state),
    .ctl_half      (ctl_half),
    .ctl_first     (ctl_first),
    .ctl_apply     (ctl_apply),
    .ctl_revert    (ctl_revert),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .req_valid_in  (req_valid_in),
    .req_rx_in     (req_rx_in),
    .req_addr_in   (req_addr_in),
    .req_valid_out (req_valid_out),
    .req_rx_out    (req_rx_out),
    .req_addr_out  (req_addr_out),
    .rsp_valid_in  (rsp_valid_in),
    .rsp_data_in   (rsp_data_in),
    .rsp_valid_out (rsp_valid_out),
    .rsp_data_out  (rsp_data_out),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // initialized at declaration because gate-level runs fill every other variable at random
  int errors = 0;
  int cycle = 0;
  bit checking = 0;
  real sample_period = 7.407;
  int part = 2;
  // both signs, and magnitudes either side of the threshold after the filter's gain of four
  int sample[SLICES] = '{13, -9, 5, -30};
  logic [31:0] memory[SLICES][256];
  logic [31:0] word_due[int];
  logic [11:0] request_due[int];
  // a read-back that counts wrong words instead of failing on each
  bit tally = 0;
  int tally_count = 0;
  // bist_done as the model gives it from bist_run, checked in every cycle
  march_pins pins = null;
  bit done_wrong = 0;
  bit fail_set = 0;
  // cycle of a run in which bist_done rises after a start with no stop shortly before it
  int done_cycle = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("FAIL %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    else if (errors == 31) $display("FAIL further failures not shown");
  endfunction

  // clock

  initial begin
    void'($value$plusargs("period_ns=%f", sample_period));
    clk_sample = 0;
    forever #(sample_period / 2.0) clk_sample = ~clk_sample;
  end

  always @(posedge clk_sample) cycle <= cycle + 1;

  function automatic void word_fail(string message);
    if (tally) tally_count++;
    else fail(message);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_sample);
  endtask

  // request and response chains

  always @(negedge clk_sample) begin
    if (checking) begin
      if (word_due.exists(cycle)) begin
        if (rsp_valid_out !== 1'b1) word_fail($sformatf("no word on rsp_data_out, expected %h", word_due[cycle]));
        else if (rsp_data_out !== word_due[cycle])
          word_fail($sformatf("rsp_data_out %h, expected %h", rsp_data_out, word_due[cycle]));
        word_due.delete(cycle);
      end else if (rsp_valid_out !== 1'b0) begin
        word_fail("rsp_valid_out without a word due");
      end
      if (request_due.exists(cycle)) begin
        if (req_valid_out !== 1'b1) word_fail($sformatf("request %h not forwarded west", request_due[cycle]));
        else if ({req_rx_out, req_addr_out} !== request_due[cycle])
          word_fail($sformatf("forwarded request %h, expected %h", {req_rx_out, req_addr_out}, request_due[cycle]));
        request_due.delete(cycle);
      end else if (req_valid_out !== 1'b0) begin
        word_fail($sformatf("req_valid_out for request %h, which this partition answers", {req_rx_out, req_addr_out}));
      end
    end
  end

  // A neighbour's word is driven only two cycles after a request for another partition, because
  // an own word due in the same cycle would meet it in the merge.
  task automatic read_back();
    int slot;
    int own;
    bit foreign_last;
    bit foreign_earlier;
    logic [3:0] rx;
    logic [7:0] addr;
    slot = 0;
    own = 0;
    foreign_last = 0;
    foreign_earlier = 0;
    while (own < SLICES * 256) begin
      req_valid_in = 1;
      rsp_valid_in = 0;
      if (slot % 5 == 4) begin
        rx = {2'(part + 1 + (slot / 5) % 3), 2'(slot)};
        addr = 8'(slot) ^ 8'h5A;
        request_due[cycle + HOP_CYCLES] = {rx, addr};
      end else begin
        rx = {2'(part), 2'(own / 256)};
        addr = 8'(own);
        word_due[cycle + RSP_LATENCY] = memory[own / 256][own % 256];
        own++;
      end
      req_rx_in = rx;
      req_addr_in = addr;
      if (foreign_earlier) begin
        rsp_valid_in = 1;
        rsp_data_in = 32'hC0DE_0000 ^ 32'(slot);
        word_due[cycle + HOP_CYCLES] = rsp_data_in;
      end
      foreign_earlier = foreign_last;
      foreign_last = slot % 5 == 4;
      slot++;
      wait_cycles(1);
    end
    req_valid_in = 0;
    rsp_valid_in = 0;
    wait_cycles(RSP_LATENCY + 2);
    if (word_due.size() != 0 || request_due.size() != 0)
      word_fail($sformatf("%0d words and %0d requests still outstanding", word_due.size(), request_due.size()));
  endtask

  // one dwell: a correlation window of constant inputs and its dump

  task automatic dwell(int length, int state, bit half, bit first, logic [1:0] reference);
    int y;
    int ref_sign;
    int ref_two;
    logic [7:0] base;
    ref_q = reference;
    ctl_state = 2'(state);
    ctl_half = half;
    ctl_first = first;
    wait_cycles(SETTLE_CYCLES);
    ctl_integrate = 1;
    wait_cycles(length);
    ctl_integrate = 0;
    ctl_dump = 1;
    wait_cycles(1);
    ctl_dump = 0;
    wait_cycles(DUMP_GAP_CYCLES);
    ref_sign = reference[1] ? -1 : 1;
    ref_two = reference[0] ? 3 * ref_sign : ref_sign;
    base = {half, 2'(state), 5'd0};
    for (int r = 0; r < SLICES; r++) begin
      y = fir_output(COEF_RESET, sample[r], sample[r], sample[r], sample[r]);
      for (int j = 0; j < LAG_WORDS; j++) begin
        if (first) memory[r][base + j] = '0;
        if (j < ONEBIT_LAGS) memory[r][base + j] += 32'(length * sign_of(y) * ref_sign);
        else memory[r][base + j] += 32'(length * two_bit(y, int'(THR_RESET)) * ref_two);
      end
    end
  endtask

  // march runs

  task automatic march_stopped();
    int start;
    start = cycle;
    bist_run = 1;
    while (cycle - start < DONE_CYCLES + 200) begin
      if (cycle - start == STOP_CYCLES) bist_run = 0;
      wait_cycles(1);
      if (bist_done !== 1'b0) fail("bist_done during a run that was stopped");
    end
  endtask

  task automatic march_complete();
    int start;
    int risen;
    start = cycle;
    risen = -1;
    bist_run = 1;
    while (cycle - start < DONE_CYCLES + 100) begin
      wait_cycles(1);
      if (risen < 0 && bist_done === 1'b1) risen = cycle - start;
      if (cycle - start < MARCH_CYCLES && bist_done !== 1'b0) fail("bist_done before the march can have finished");
      if (cycle - start >= DONE_CYCLES && bist_done !== 1'b1) fail("bist_done low after the march");
    end
    if (bist_fail !== 4'b0000) fail($sformatf("bist_fail %b", bist_fail));
    $display("march done %0d cycles after bist_run rose", risen);
    // risen counts from the cycle before the start's edge
    done_cycle = risen - 1;
    bist_run = 0;
    wait_cycles(RELEASE_CYCLES);
    if (bist_done !== 1'b0 || bist_fail !== 4'b0000) fail("bist_done or bist_fail held after bist_run fell");
  endtask

  // bist_done against the model in every cycle, from bist_run as each edge samples it; a wrong
  // value is reported where it starts. The SRAMs are good, so bist_fail stays clear.
  always @(posedge clk_sample) begin
    if (pins != null) pins.sample(cycle + 1, bist_run);
  end

  always @(negedge clk_sample) begin
    int due;
    if (checking && pins != null) begin
      due = pins.done_due(cycle);
      if (due != DONE_FREE && bist_done !== 1'(due) && !done_wrong)
        fail($sformatf("bist_done %b, expected %0d, %0d cycles after the last start", bist_done, due,
                       cycle - pins.start_edge));
      done_wrong = due != DONE_FREE && bist_done !== 1'(due);
      if (bist_fail !== 4'b0000 && !fail_set) fail($sformatf("bist_fail %b", bist_fail));
      fail_set = bist_fail !== 4'b0000;
    end
  end

  // restart: a stop and a start at every spacing, from several points of a run (Interface,
  // Partition march pins). Points are the cycles that bist_run is high before the stop. In this
  // build the engine issues its operations in cycles 4 to 2,563 of a run and done rises in cycle
  // 2,569, so 2,556 stops the march in its last operations, 2,564 in its drain and 2,568 as done
  // rises; 1,000 stops it in its third element, with ones in the upper words. The run after the
  // last start must be a full one: done in the cycle of an undisturbed run, later only by the
  // wait that the stop allows, no failure, and every word cleared, which a march that stopped
  // short leaves with the dump's sums or the ones of the first march.
  localparam int AFTER_DONE = 0;
  localparam int RESTART_POINTS = 7;
  localparam int RESTART_SPACINGS = 11;
  int restart_point[RESTART_POINTS] = '{1, 2, 1000, 2556, 2564, 2568, AFTER_DONE};
  int restart_spacing[RESTART_SPACINGS] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 30};

  function automatic string point_name(int point);
    if (point == AFTER_DONE) return "stop after done";
    return $sformatf("stop in cycle %0d of the run", point);
  endfunction

  task automatic restart(int point, int spacing, output bit passed);
    int errors_before;
    int stop_edge;
    int last_start;
    int risen;
    int late;
    bit marked;
    errors_before = errors;
    // words that only a full march after the last start clears
    marked = point == AFTER_DONE || point <= 1000;
    if (marked && point != AFTER_DONE) dwell(20, 3, 1, 1, 2'b01);
    bist_run = 1;
    if (point == AFTER_DONE) begin
      wait_cycles(DONE_CYCLES + 1);
      dwell(20, 3, 1, 1, 2'b01);
    end else begin
      wait_cycles(point);
    end
    bist_run = 0;
    stop_edge = cycle + 1;
    wait_cycles(spacing);
    bist_run = 1;
    last_start = cycle + 1;
    wait_cycles(1);
    late = pins.latest_taken() - last_start;
    risen = -1;
    // done of the run that the stop ended may show until the stop is seen
    while (cycle - last_start < DONE_CYCLES + 20) begin
      wait_cycles(1);
      if (risen < 0 && cycle >= stop_edge + MBIST_STOP_CYCLES && bist_done === 1'b1) risen = cycle - last_start;
    end
    if (risen < 0) fail($sformatf("%s, start %0d later: bist_done did not rise", point_name(point), spacing));
    else if (risen < pins.earliest_done() - last_start || risen > pins.latest_done() - last_start)
      fail($sformatf("%s, start %0d later: bist_done rose %0d cycles after the last start, bounds %0d to %0d",
                     point_name(point), spacing, risen, pins.earliest_done() - last_start,
                     pins.latest_done() - last_start));
    else if (risen < done_cycle || risen > done_cycle + late)
      fail($sformatf("%s, start %0d later: bist_done rose %0d cycles after the last start, expected %0d to %0d (an undisturbed run's %0d plus the wait after the stop)",
                     point_name(point), spacing, risen, done_cycle, done_cycle + late, done_cycle));
    if (bist_fail !== 4'b0000)
      fail($sformatf("%s, start %0d later: bist_fail %b", point_name(point), spacing, bist_fail));
    foreach (memory[r, a]) memory[r][a] = '0;
    if (marked) begin
      tally = 1;
      tally_count = 0;
      read_back();
      tally = 0;
      if (tally_count != 0)
        fail($sformatf("%s, start %0d later: %0d words read back wrong after the march",
                       point_name(point), spacing, tally_count));
    end
    bist_run = 0;
    wait_cycles(16);
    passed = errors == errors_before;
  endtask

  task automatic restarts();
    bit passed;
    string failed;
    int count;
    for (int p = 0; p < RESTART_POINTS; p++) begin
      failed = "";
      count = 0;
      for (int i = 0; i < RESTART_SPACINGS; i++) begin
        restart(restart_point[p], restart_spacing[i], passed);
        if (!passed) begin
          failed = $sformatf("%s %0d", failed, restart_spacing[i]);
          count++;
        end
      end
      if (count == 0) $display("restart, %s: passes at every spacing", point_name(restart_point[p]));
      else $display("restart, %s: fails at spacing%s", point_name(restart_point[p]), failed);
    end
  endtask

  // sequence

  initial begin
    rst_sample_n = 1;
    rst_bist_n = 1;
    void'($value$plusargs("part=%d", part));
    part_id = 2'(part);
    for (int r = 0; r < SLICES; r++) rx_data[6*r +: 6] = 6'(sample[r]);
    ref_q = 2'b01;
    ctl_integrate = 0;
    ctl_dump = 0;
    ctl_state = 0;
    ctl_half = 0;
    ctl_first = 0;
    ctl_apply = 0;
    ctl_revert = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_data = 0;
    req_valid_in = 0;
    req_rx_in = 0;
    req_addr_in = 0;
    rsp_valid_in = 0;
    rsp_data_in = 0;
    bist_run = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;

    // The resets fall after time zero, so that every flop sees an edge on its asynchronous reset
    // whatever value a gate-level run starts it with.
    #1.0;
    rst_sample_n = 0;
    rst_bist_n = 0;
    wait_cycles(8);
    rst_sample_n = 1;
    rst_bist_n = 1;
    wait_cycles(4);
    pins = new();
    checking = 1;
    if (bist_done !== 1'b0 || bist_fail !== 4'b0000) fail("bist_done or bist_fail set after reset");

    // sums that the march must clear
    dwell(50, 3, 1, 1, 2'b01);

    march_stopped();
    march_complete();
    rst_sample_n = 0;
    wait_cycles(4);
    rst_sample_n = 1;
    wait_cycles(4);
    foreach (memory[r, a]) memory[r][a] = '0;

    // read-add-write over two halves
    dwell(40, 1, 0, 1, 2'b01);
    dwell(25, 1, 0, 0, 2'b10);
    dwell(30, 2, 1, 1, 2'b11);
    read_back();

    restarts();

    finish_run();
  end

  // watchdog
  initial begin
    #4_000_000.0;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  task automatic finish_run();
    $display("%0d sample cycles, %0d failures", cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
