diff --git a/tb/calcorr_model.sv b/tb/calcorr_model.sv
index 49eb876..4ac35f6 100644
--- a/tb/calcorr_model.sv
+++ b/tb/calcorr_model.sv
@@ -776,4 +776,67 @@ package calcorr_model;
 
   endclass
 
+  // bist_done at a partition's pins (Interface, Partition march pins)
+  // A start or a stop is the edge at which bist_run is first sampled at its new
+  // value. For MBIST_STOP_CYCLES edges after a stop the pins still show the run
+  // that the stop ended. A start less than MBIST_START_DELAY cycles after a stop
+  // can be taken as late as MBIST_START_DELAY cycles after the stop, and the
+  // bounds on done still count from the start itself.
+  localparam int MBIST_STOP_CYCLES = 2;
+  localparam int MBIST_START_DELAY = 8;
+  localparam int NO_EDGE = -1000000;
+
+  class march_pins;
+    bit run_bit;
+    int start_edge;
+    int stop_edge;
+    int stopped_start;
+
+    function new();
+      run_bit = 0;
+      start_edge = NO_EDGE;
+      stop_edge = NO_EDGE;
+      stopped_start = NO_EDGE;
+    endfunction
+
+    // bist_run as sampled at edge e, edge after edge
+    function void sample(int e, bit value);
+      if (value && !run_bit) start_edge = e;
+      if (!value && run_bit) begin
+        stop_edge = e;
+        stopped_start = start_edge;
+      end
+      run_bit = value;
+    endfunction
+
+    // bist_done of a run that has run without a stop from edge s
+    static function int run_done(int s, int e);
+      if (s == NO_EDGE || e - s < MBIST_MARCH_CYCLES) return 0;
+      if (e - s >= MBIST_DONE_CYCLES) return 1;
+      return DONE_FREE;
+    endfunction
+
+    // bist_done after edge e: 0, 1 or DONE_FREE
+    function int done_due(int e);
+      if (e < stop_edge + MBIST_STOP_CYCLES) return run_done(stopped_start, e);
+      if (run_bit) return run_done(start_edge, e);
+      return 0;
+    endfunction
+
+    // the earliest and latest edges at which bist_done may rise for the last start
+    function int earliest_done();
+      return start_edge + MBIST_MARCH_CYCLES;
+    endfunction
+
+    function int latest_done();
+      return start_edge + MBIST_DONE_CYCLES;
+    endfunction
+
+    // the latest edge at which the last start is taken
+    function int latest_taken();
+      if (stop_edge < start_edge && stop_edge + MBIST_START_DELAY > start_edge) return stop_edge + MBIST_START_DELAY;
+      return start_edge;
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/calcorr_model_test.sv b/tb/calcorr_model_test.sv
index 048bda6..df012cd 100644
--- a/tb/calcorr_model_test.sv
+++ b/tb/calcorr_model_test.sv
@@ -200,6 +200,66 @@ module calcorr_model_test;
     expect_value("first run after a mode change", b.started, 1);
   endtask
 
+  // a partition's bist_done, edge by edge; sample is called only where bist_run changes
+  task automatic test_march_pins();
+    march_pins p;
+    int s;
+    int t;
+    p = new();
+    expect_value("pins: no run yet", p.done_due(5), 0);
+
+    // a run to done, with the bounds counted from the start edge
+    s = 10;
+    p.sample(s, 1);
+    expect_value("pins: in the march", p.done_due(s + MBIST_MARCH_CYCLES - 1), 0);
+    expect_value("pins: end of the march", p.done_due(s + MBIST_MARCH_CYCLES), DONE_FREE);
+    expect_value("pins: at the bound", p.done_due(s + MBIST_DONE_CYCLES), 1);
+    expect_value("pins: earliest done", p.earliest_done(), s + MBIST_MARCH_CYCLES);
+    expect_value("pins: latest done", p.latest_done(), s + MBIST_DONE_CYCLES);
+    expect_value("pins: taken at once", p.latest_taken(), s);
+
+    // a stop after done holds done for two edges; a start one cycle later counts afresh
+    t = s + 3000;
+    p.sample(t, 0);
+    expect_value("pins: stop after done, edge 0", p.done_due(t), 1);
+    expect_value("pins: stop after done, edge 1", p.done_due(t + 1), 1);
+    p.sample(t + 1, 1);
+    expect_value("pins: restart at spacing 1, old run", p.done_due(t + 1), 1);
+    expect_value("pins: restart at spacing 1, stop seen", p.done_due(t + 2), 0);
+    expect_value("pins: restart at spacing 1, in the march", p.done_due(t + 1 + MBIST_MARCH_CYCLES - 1), 0);
+    expect_value("pins: restart at spacing 1, done", p.done_due(t + 1 + MBIST_DONE_CYCLES), 1);
+    expect_value("pins: restart at spacing 1, taken by", p.latest_taken(), t + MBIST_START_DELAY);
+
+    // a stop mid-march, and a start 8 cycles later
+    s = t + 1;
+    t = s + 1000;
+    p.sample(t, 0);
+    expect_value("pins: stopped mid-march", p.done_due(t + 1), 0);
+    expect_value("pins: stopped, long after", p.done_due(s + 2 * MBIST_DONE_CYCLES), 0);
+    p.sample(t + 8, 1);
+    expect_value("pins: restart at spacing 8", p.done_due(t + 8 + MBIST_MARCH_CYCLES - 1), 0);
+    expect_value("pins: restart at spacing 8, done", p.done_due(t + 8 + MBIST_DONE_CYCLES), 1);
+    expect_value("pins: restart at spacing 8, taken at once", p.latest_taken(), t + 8);
+
+    // a stop as the march ends leaves done free until it is seen, and a quick start counts afresh
+    s = t + 8;
+    t = s + MBIST_MARCH_CYCLES + 8;
+    p.sample(t, 0);
+    p.sample(t + 1, 1);
+    expect_value("pins: stop at the end, edge 0", p.done_due(t), DONE_FREE);
+    expect_value("pins: stop at the end, edge 1", p.done_due(t + 1), DONE_FREE);
+    expect_value("pins: stop at the end, seen", p.done_due(t + MBIST_STOP_CYCLES), 0);
+    expect_value("pins: restart at the end, in the march", p.done_due(t + 1 + MBIST_MARCH_CYCLES - 1), 0);
+    expect_value("pins: restart at the end, earliest", p.earliest_done(), t + 1 + MBIST_MARCH_CYCLES);
+
+    // one cycle high: the run is stopped before its march can end
+    s = t + 1 + 5000;
+    p.sample(s - 1, 0);
+    p.sample(s, 1);
+    p.sample(s + 1, 0);
+    expect_value("pins: one cycle high", p.done_due(s + MBIST_DONE_CYCLES), 0);
+  endtask
+
   initial begin
     test_crc();
     test_fir();
@@ -207,6 +267,7 @@ module calcorr_model_test;
     test_decoder();
     test_windows();
     test_mbist();
+    test_march_pins();
     $display("model self-test: %0d failures", errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
diff --git a/tb/rxquad_tb.sv b/tb/rxquad_tb.sv
index 23396e3..c36a200 100644
--- a/tb/rxquad_tb.sv
+++ b/tb/rxquad_tb.sv
@@ -100,6 +100,15 @@ module rxquad_tb;
   logic [31:0] memory[SLICES][256];
   logic [31:0] word_due[int];
   logic [11:0] request_due[int];
+  // a read-back that counts wrong words instead of failing on each
+  bit tally = 0;
+  int tally_count = 0;
+  // bist_done as the model gives it from bist_run, checked in every cycle
+  march_pins pins = null;
+  bit done_wrong = 0;
+  bit fail_set = 0;
+  // cycle of a run in which bist_done rises after a start with no stop shortly before it
+  int done_cycle = -1;
 
   function automatic void fail(string message);
     errors++;
@@ -117,6 +126,11 @@ module rxquad_tb;
 
   always @(posedge clk_sample) cycle <= cycle + 1;
 
+  function automatic void word_fail(string message);
+    if (tally) tally_count++;
+    else fail(message);
+  endfunction
+
   task automatic wait_cycles(int count);
     repeat (count) @(negedge clk_sample);
   endtask
@@ -126,20 +140,20 @@ module rxquad_tb;
   always @(negedge clk_sample) begin
     if (checking) begin
       if (word_due.exists(cycle)) begin
-        if (rsp_valid_out !== 1'b1) fail($sformatf("no word on rsp_data_out, expected %h", word_due[cycle]));
+        if (rsp_valid_out !== 1'b1) word_fail($sformatf("no word on rsp_data_out, expected %h", word_due[cycle]));
         else if (rsp_data_out !== word_due[cycle])
-          fail($sformatf("rsp_data_out %h, expected %h", rsp_data_out, word_due[cycle]));
+          word_fail($sformatf("rsp_data_out %h, expected %h", rsp_data_out, word_due[cycle]));
         word_due.delete(cycle);
       end else if (rsp_valid_out !== 1'b0) begin
-        fail("rsp_valid_out without a word due");
+        word_fail("rsp_valid_out without a word due");
       end
       if (request_due.exists(cycle)) begin
-        if (req_valid_out !== 1'b1) fail($sformatf("request %h not forwarded west", request_due[cycle]));
+        if (req_valid_out !== 1'b1) word_fail($sformatf("request %h not forwarded west", request_due[cycle]));
         else if ({req_rx_out, req_addr_out} !== request_due[cycle])
-          fail($sformatf("forwarded request %h, expected %h", {req_rx_out, req_addr_out}, request_due[cycle]));
+          word_fail($sformatf("forwarded request %h, expected %h", {req_rx_out, req_addr_out}, request_due[cycle]));
         request_due.delete(cycle);
       end else if (req_valid_out !== 1'b0) begin
-        fail($sformatf("req_valid_out for request %h, which this partition answers", {req_rx_out, req_addr_out}));
+        word_fail($sformatf("req_valid_out for request %h, which this partition answers", {req_rx_out, req_addr_out}));
       end
     end
   end
@@ -186,7 +200,7 @@ module rxquad_tb;
     rsp_valid_in = 0;
     wait_cycles(RSP_LATENCY + 2);
     if (word_due.size() != 0 || request_due.size() != 0)
-      fail($sformatf("%0d words and %0d requests still outstanding", word_due.size(), request_due.size()));
+      word_fail($sformatf("%0d words and %0d requests still outstanding", word_due.size(), request_due.size()));
   endtask
 
   // one dwell: a correlation window of constant inputs and its dump
@@ -248,11 +262,126 @@ module rxquad_tb;
     end
     if (bist_fail !== 4'b0000) fail($sformatf("bist_fail %b", bist_fail));
     $display("march done %0d cycles after bist_run rose", risen);
+    // risen counts from the cycle before the start's edge
+    done_cycle = risen - 1;
     bist_run = 0;
     wait_cycles(RELEASE_CYCLES);
     if (bist_done !== 1'b0 || bist_fail !== 4'b0000) fail("bist_done or bist_fail held after bist_run fell");
   endtask
 
+  // bist_done against the model in every cycle, from bist_run as each edge samples it; a wrong
+  // value is reported where it starts. The SRAMs are good, so bist_fail stays clear.
+  always @(posedge clk_sample) begin
+    if (pins != null) pins.sample(cycle + 1, bist_run);
+  end
+
+  always @(negedge clk_sample) begin
+    int due;
+    if (checking && pins != null) begin
+      due = pins.done_due(cycle);
+      if (due != DONE_FREE && bist_done !== 1'(due) && !done_wrong)
+        fail($sformatf("bist_done %b, expected %0d, %0d cycles after the last start", bist_done, due,
+                       cycle - pins.start_edge));
+      done_wrong = due != DONE_FREE && bist_done !== 1'(due);
+      if (bist_fail !== 4'b0000 && !fail_set) fail($sformatf("bist_fail %b", bist_fail));
+      fail_set = bist_fail !== 4'b0000;
+    end
+  end
+
+  // restart: a stop and a start at every spacing, from several points of a run (Interface,
+  // Partition march pins). Points are the cycles that bist_run is high before the stop. In this
+  // build the engine issues its operations in cycles 4 to 2,563 of a run and done rises in cycle
+  // 2,569, so 2,556 stops the march in its last operations, 2,564 in its drain and 2,568 as done
+  // rises; 1,000 stops it in its third element, with ones in the upper words. The run after the
+  // last start must be a full one: done in the cycle of an undisturbed run, later only by the
+  // wait that the stop allows, no failure, and every word cleared, which a march that stopped
+  // short leaves with the dump's sums or the ones of the first march.
+  localparam int AFTER_DONE = 0;
+  localparam int RESTART_POINTS = 7;
+  localparam int RESTART_SPACINGS = 11;
+  int restart_point[RESTART_POINTS] = '{1, 2, 1000, 2556, 2564, 2568, AFTER_DONE};
+  int restart_spacing[RESTART_SPACINGS] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 30};
+
+  function automatic string point_name(int point);
+    if (point == AFTER_DONE) return "stop after done";
+    return $sformatf("stop in cycle %0d of the run", point);
+  endfunction
+
+  task automatic restart(int point, int spacing, output bit passed);
+    int errors_before;
+    int stop_edge;
+    int last_start;
+    int risen;
+    int late;
+    bit marked;
+    errors_before = errors;
+    // words that only a full march after the last start clears
+    marked = point == AFTER_DONE || point <= 1000;
+    if (marked && point != AFTER_DONE) dwell(20, 3, 1, 1, 2'b01);
+    bist_run = 1;
+    if (point == AFTER_DONE) begin
+      wait_cycles(DONE_CYCLES + 1);
+      dwell(20, 3, 1, 1, 2'b01);
+    end else begin
+      wait_cycles(point);
+    end
+    bist_run = 0;
+    stop_edge = cycle + 1;
+    wait_cycles(spacing);
+    bist_run = 1;
+    last_start = cycle + 1;
+    wait_cycles(1);
+    late = pins.latest_taken() - last_start;
+    risen = -1;
+    // done of the run that the stop ended may show until the stop is seen
+    while (cycle - last_start < DONE_CYCLES + 20) begin
+      wait_cycles(1);
+      if (risen < 0 && cycle >= stop_edge + MBIST_STOP_CYCLES && bist_done === 1'b1) risen = cycle - last_start;
+    end
+    if (risen < 0) fail($sformatf("%s, start %0d later: bist_done did not rise", point_name(point), spacing));
+    else if (risen < pins.earliest_done() - last_start || risen > pins.latest_done() - last_start)
+      fail($sformatf("%s, start %0d later: bist_done rose %0d cycles after the last start, bounds %0d to %0d",
+                     point_name(point), spacing, risen, pins.earliest_done() - last_start,
+                     pins.latest_done() - last_start));
+    else if (risen < done_cycle || risen > done_cycle + late)
+      fail($sformatf("%s, start %0d later: bist_done rose %0d cycles after the last start, expected %0d to %0d (an undisturbed run's %0d plus the wait after the stop)",
+                     point_name(point), spacing, risen, done_cycle, done_cycle + late, done_cycle));
+    if (bist_fail !== 4'b0000)
+      fail($sformatf("%s, start %0d later: bist_fail %b", point_name(point), spacing, bist_fail));
+    foreach (memory[r, a]) memory[r][a] = '0;
+    if (marked) begin
+      tally = 1;
+      tally_count = 0;
+      read_back();
+      tally = 0;
+      if (tally_count != 0)
+        fail($sformatf("%s, start %0d later: %0d words read back wrong after the march",
+                       point_name(point), spacing, tally_count));
+    end
+    bist_run = 0;
+    wait_cycles(16);
+    passed = errors == errors_before;
+  endtask
+
+  task automatic restarts();
+    bit passed;
+    string failed;
+    int count;
+    for (int p = 0; p < RESTART_POINTS; p++) begin
+      failed = "";
+      count = 0;
+      for (int i = 0; i < RESTART_SPACINGS; i++) begin
+        restart(restart_point[p], restart_spacing[i], passed);
+        if (!passed) begin
+          failed = $sformatf("%s %0d", failed, restart_spacing[i]);
+          count++;
+        end
+      end
+      if (count == 0) $display("restart, %s: passes at every spacing", point_name(restart_point[p]));
+      else $display("restart, %s: fails at spacing%s", point_name(restart_point[p]), failed);
+    end
+  endtask
+
   // sequence
 
   initial begin
@@ -291,6 +420,7 @@ module rxquad_tb;
     rst_sample_n = 1;
     rst_bist_n = 1;
     wait_cycles(4);
+    pins = new();
     checking = 1;
     if (bist_done !== 1'b0 || bist_fail !== 4'b0000) fail("bist_done or bist_fail set after reset");
 
@@ -311,12 +441,14 @@ module rxquad_tb;
     dwell(30, 2, 1, 1, 2'b11);
     read_back();
 
+    restarts();
+
     finish_run();
   end
 
   // watchdog
   initial begin
-    #200_000.0;
+    #4_000_000.0;
     fail("watchdog: the run did not finish");
     finish_run();
   end
