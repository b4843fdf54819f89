Release 1.4's testbench change, the stuck SRAM cell and the memory test's exact timing (git diff 5bfbdce -- tb).

diff --git a/tb/calcorr_tb.sv b/tb/calcorr_tb.sv
index 142ef83..cda4afd 100644
--- a/tb/calcorr_tb.sv
+++ b/tb/calcorr_tb.sv
@@ -19,6 +19,13 @@ module calcorr_tb;
 
   localparam real TCK_PERIOD = 50.0;
 
+  // memory test timing that the bench checks exactly: clk_sample cycles from the second rising edge
+  // after Update-DR to the done edge, rising edges of tck after Update-IR to the end of the mode,
+  // and the extra low time of tck that lets the clock switch settle between edges
+  localparam int MBIST_EXACT_CYCLES = 2570;
+  localparam int MODE_EXIT_EDGES = 4;
+  localparam real TCK_SLOW_EXTRA = 1000.0;
+
   localparam int MODE_NOISE = 0;
   localparam int MODE_VIRUS = 1;
   localparam int MODE_STEP = 2;
@@ -98,6 +105,10 @@ module calcorr_tb;
   realtime tap_update_time;
   string mbist_step;
 
+  // failure bits [19:1] that the latest run must report at done, and those of the next run
+  logic [19:1] mbist_failures = 0;
+  logic [19:1] planned_failures = 0;
+
   // stimulus
   int stimulus_mode;
   int zero_until;
@@ -204,9 +215,34 @@ module calcorr_tb;
     forever #10.0 clk_link = ~clk_link;
   end
 
+  // tck may be stopped low, as IEEE 1149.1 allows: tck_delay lengthens the next low phase once,
+  // tck_slow every low phase
+  real tck_delay = 0.0;
+  real tck_slow = 0.0;
+
   initial begin
     tck = 0;
-    forever #(TCK_PERIOD / 2.0) tck = ~tck;
+    forever begin
+      #(TCK_PERIOD / 2.0 + tck_slow + tck_delay);
+      tck_delay = 0.0;
+      tck = 1;
+      #(TCK_PERIOD / 2.0);
+      tck = 0;
+    end
+  end
+
+  // recent rising edges of both clocks, for the exact memory test timing
+  realtime tck_rises[$];
+  realtime sample_rises[$];
+
+  always @(posedge tck) begin
+    tck_rises.push_back($realtime);
+    if (tck_rises.size() > 128) void'(tck_rises.pop_front());
+  end
+
+  always @(posedge clk_sample) begin
+    sample_rises.push_back($realtime);
+    if (sample_rises.size() > 8) void'(sample_rises.pop_front());
   end
 
   // stimulus
@@ -819,16 +855,23 @@ module calcorr_tb;
     if (due != DONE_FREE && status[0] !== 1'(due))
       fail($sformatf("%s: done read %b, expected %0d, status %05h", mbist_step, status[0], due, status));
     if (status[0] !== 1'b1 && status !== 0) fail($sformatf("%s: status %05h without done", mbist_step, status));
-    if (status[19:1] !== 0) fail($sformatf("%s: memory failure, status %05h", mbist_step, status));
+    if (status[0] === 1'b1 && status[19:1] !== mbist_failures)
+      fail($sformatf("%s: status %05h, expected failure bits %05h", mbist_step, status, {mbist_failures, 1'b0}));
     mbist.captured(tap_capture_time, status[0]);
   endfunction
 
+  // a run that starts here reports the planned failures
+  function automatic void mbist_update(realtime t, bit value);
+    if (value && !mbist.run_bit) mbist_failures = planned_failures;
+    mbist.update(t, value);
+  endfunction
+
   task automatic mbist_scan(bit run, output logic [19:0] status);
     logic [31:0] captured;
     tap_dr(20, {31'd0, run}, captured);
     status = captured[19:0];
     mbist_check(status);
-    mbist.update(tap_update_time, run);
+    mbist_update(tap_update_time, run);
   endtask
 
   // Capture-DR straight to Update-DR writes the captured bit 0 back
@@ -844,7 +887,7 @@ module calcorr_tb;
     tap_clock(1, 0, unused);
     tap_clock(0, 0, unused);
     tap_update_time = $realtime;
-    mbist.update(tap_update_time, due == 1);
+    mbist_update(tap_update_time, due == 1);
   endtask
 
   // a stop, and Update-DR again four tck cycles later
@@ -865,7 +908,7 @@ module calcorr_tb;
     status = captured[19:0];
     mbist_check(status);
     tap_clock(1, 0, unused);
-    mbist.update($realtime, 0);
+    mbist_update($realtime, 0);
     mbist_scan_unshifted(1);
   endtask
 
@@ -1475,6 +1518,225 @@ module calcorr_tb;
     wait_edges(200);
   endtask
 
+  // the function must not resume before the planned tck edge
+  bit exit_watch = 0;
+
+  always @(posedge clk_sample) if (exit_watch && fe_cycle_start === 1'b1)
+    fail("fe_cycle_start before the tck edge that ends the memory test mode");
+
+  // a stuck cell in one SRAM, from the next write on, or none for an empty target
+  task automatic place_fault(string target, int address, int bit_index, bit value);
+    sram_fault::target = target;
+    sram_fault::address = address;
+    sram_fault::bit_index = bit_index;
+    sram_fault::value = value;
+    sram_fault::taken = 0;
+    sram_fault::serial++;
+    #1.0;
+    if (sram_fault::taken != (target == "" ? 0 : 1))
+      fail($sformatf("the stuck cell for %s landed in %0d memories", target, sram_fault::taken));
+  endtask
+
+  // failure bit of receiver r's SRAM, the power SRAM (16) and the readout FIFO (17), with the summary bit
+  function automatic logic [19:1] failure_bits(int memory);
+    logic [19:1] bits;
+    bits = 0;
+    bits[1] = 1'b1;
+    bits[memory + 2] = 1'b1;
+    return bits;
+  endfunction
+
+  // the clk_sample edge at which the last engine's done reaches the MBIST register's synchronizer,
+  // for a run started at Update-DR
+  function automatic realtime done_edge(realtime update);
+    realtime period;
+    realtime second;
+    int found;
+    period = sample_rises[sample_rises.size() - 1] - sample_rises[sample_rises.size() - 2];
+    found = 0;
+    second = 0;
+    foreach (sample_rises[i]) begin
+      if (sample_rises[i] > update) begin
+        found++;
+        if (found == 2) second = sample_rises[i];
+      end
+    end
+    if (found < 2) fail("bench timing: the clk_sample edges after the update are not known yet");
+    return second + MBIST_EXACT_CYCLES * period;
+  endfunction
+
+  // done as the exact timing gives it: three rising edges of tck between the done edge and the capture
+  function automatic bit done_exact(realtime done_at, realtime capture);
+    int count;
+    count = 0;
+    foreach (tck_rises[i]) if (tck_rises[i] > done_at + 0.001 && tck_rises[i] < capture - 0.001) count++;
+    return count >= 3;
+  endfunction
+
+  // A run whose done edge lies half a clk_sample cycle after a rising edge of tck (late = 0) or before
+  // one (late = 1), read at the third rising edge of tck after that edge: a done one cycle early or
+  // late changes the bit read.
+  task automatic mbist_exact(string name, bit late);
+    logic [19:0] status;
+    realtime done_at;
+    realtime period;
+    realtime near;
+    realtime shift;
+    mbist_step = {"stop before ", name};
+    mbist_scan(0, status);
+    mbist_step = name;
+    mbist_scan(1, status);
+    wait_edges(4);
+    done_at = done_edge(tap_update_time);
+    period = sample_rises[sample_rises.size() - 1] - sample_rises[sample_rises.size() - 2];
+    near = late ? done_at + period / 2.0 : done_at - period / 2.0;
+
+    // every later rising edge of tck moves by the shift, so that one lands on near
+    @(posedge tck);
+    shift = near - $realtime;
+    while (shift >= TCK_PERIOD) shift -= TCK_PERIOD;
+    tck_delay = shift;
+    while ($realtime < near - 0.001) @(posedge tck);
+    if ($realtime > near + 0.001) fail($sformatf("%s: bench timing: no tck edge at %0.3f ns", name, near));
+
+    mbist_scan_at(near + 3 * TCK_PERIOD, status);
+    if (status[0] !== late) fail($sformatf("%s: done read %b at the third tck edge after the one %s the done edge",
+                                           name, status[0], late ? "after" : "before"));
+    if (status[0] !== done_exact(done_at, tap_capture_time)) fail($sformatf("%s: bench: exact timing disagrees", name));
+    mbist_scan_after(tap_capture_time + 5 * TCK_PERIOD, 1, status);
+    if (status[0] !== 1'b1) fail($sformatf("%s: not done five tck cycles later, status %05h", name, status));
+  endtask
+
+  // a data scan whose capture edge is a given rising edge of tck
+  task automatic mbist_scan_at(realtime capture, output logic [19:0] status);
+    while ($realtime < capture - 3 * TCK_PERIOD - 0.001) @(posedge tck);
+    mbist_scan(1, status);
+    if (tap_capture_time < capture - 0.001 || tap_capture_time > capture + 0.001)
+      fail($sformatf("%s: bench timing: capture at %0.3f ns, planned %0.3f ns", mbist_step, tap_capture_time, capture));
+  endtask
+
+  // With tck slowed so that the clock switch and the reset release settle between its edges,
+  // the mode starts and ends at fixed tck edges. idle adds rising edges in Run-Test/Idle before
+  // the instruction that ends the mode.
+  task automatic mbist_slow_visit(int idle);
+    bit unused;
+    tck_slow = TCK_SLOW_EXTRA;
+    @(posedge tck);
+
+    // MBIST, with bist_enter() at the edge that applies the resets
+    tap_ir_slow(4'b1000);
+    tap_clock(0, 0, unused);
+    bist_enter();
+    repeat (8 + idle) tap_clock(0, 0, unused);
+
+    // IDCODE, with bist_exit() at the edge that releases them
+    exit_watch = 1;
+    tap_ir_slow(4'b0001);
+    repeat (MODE_EXIT_EDGES) tap_clock(0, 0, unused);
+    exit_watch = 0;
+    bist_exit();
+
+    // the next edge comes later than the bound on the first fe_cycle_start
+    tap_clock(0, 0, unused);
+    tck_slow = 0.0;
+    wait_anchor();
+  endtask
+
+  // an instruction scan that ends at the rising edge of tck leaving Update-IR
+  task automatic tap_ir_slow(logic [3:0] instruction);
+    bit unused;
+    tap_clock(1, 0, unused);
+    tap_clock(1, 0, unused);
+    tap_clock(0, 0, unused);
+    tap_clock(0, 0, unused);
+    for (int i = 0; i < 4; i++) tap_clock(i == 3, instruction[i], unused);
+    tap_clock(1, 0, unused);
+    tap_clock(0, 0, unused);
+  endtask
+
+  // a stop, then a full run
+  task automatic mbist_rerun(string name);
+    logic [19:0] status;
+    mbist_step = {"stop before ", name};
+    mbist_scan(0, status);
+    mbist_run(name);
+  endtask
+
+  task automatic test_memfault();
+    logic [3:0] captured_ir;
+    logic [19:0] status;
+    noise_defaults();
+    ready_percent = 100;
+    start_run();
+
+    // the end of the mode at exact tck edges, from either tck parity
+    mbist_slow_visit(0);
+    mbist_slow_visit(1);
+
+    tap_ir(4'b1000, captured_ir);
+    repeat (BIST_GRACE_CYCLES) @(negedge clk_link);
+    mbist_run("run before any fault");
+
+    // done at its exact clk_sample edge
+    mbist_exact("done edge just after a tck edge", 1'b0);
+    mbist_exact("done edge just before a tck edge", 1'b1);
+
+    // receiver 9 is receiver 1 of the third partition
+    place_fault("u_rxquad2.gen_receiver[1].u_sram.u_mem", 8'h5A, 17, 1'b1);
+    planned_failures = failure_bits(9);
+    mbist_rerun("receiver 9 SRAM bit 17 stuck at 1");
+
+    // a stop keeps the result, and a run with the fault gone clears it
+    mbist_step = "stop after the failing run";
+    mbist_scan(0, status);
+    mbist_scan(0, status);
+    place_fault("", 0, 0, 1'b0);
+    planned_failures = 0;
+    mbist_run("run after receiver 9's fault is gone");
+
+    // a stuck-at-0 cell in the first partition, which only the later elements of the march find
+    place_fault("u_rxquad0.gen_receiver[2].u_sram.u_mem", 8'hE7, 0, 1'b0);
+    planned_failures = failure_bits(2);
+    mbist_rerun("receiver 2 SRAM bit 0 stuck at 0");
+
+    // a run stopped in mid-march and started again reports only the power SRAM
+    place_fault("u_power.u_sram.u_mem", 8'hC3, 4, 1'b0);
+    planned_failures = failure_bits(16);
+    mbist_step = "power SRAM fault, run stopped in mid-march";
+    mbist_scan(0, status);
+    mbist_scan(1, status);
+    wait_edges(MBIST_MARCH_CYCLES / 2);
+    mbist_scan(0, status);
+    mbist_run("power SRAM bit 4 stuck at 0");
+
+    // leaving the mode clears the result
+    place_fault("", 0, 0, 1'b0);
+    planned_failures = 0;
+    tap_ir(4'b0001, captured_ir);
+    wait_anchor();
+    tap_ir(4'b1000, captured_ir);
+    repeat (BIST_GRACE_CYCLES) @(negedge clk_link);
+    mbist_step = "entry after the power SRAM's failure";
+    mbist_scan(0, status);
+    if (status !== 0) fail($sformatf("memory test entered again: status %05h before any run", status));
+
+    // the readout FIFO, then a restart four tck cycles after a stop with the fault gone
+    place_fault("u_link.u_fifo.u_sram.u_mem", 8'h01, 31, 1'b1);
+    planned_failures = failure_bits(17);
+    mbist_run("readout FIFO bit 31 stuck at 1");
+    place_fault("", 0, 0, 1'b0);
+    planned_failures = 0;
+    mbist_step = "restart after the FIFO's failure";
+    mbist_stop_restart(status);
+    if (status !== {failure_bits(17), 1'b1}) fail($sformatf("%s: status %05h before the stop", mbist_step, status));
+    mbist_follow("run restarted after the FIFO's failure", tap_update_time);
+
+    // results again after the mode
+    tap_ir(4'b0001, captured_ir);
+    wait_anchor();
+    wait_done(0);
+  endtask
+
   task automatic test_backpressure();
     int states[WALSH_DWELLS];
     noise_defaults();
@@ -1592,7 +1854,7 @@ module calcorr_tb;
     prepared = 1;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!(test_name inside {"workload", "virus", "lags", "step", "resets", "reconfig", "straddle", "badpkt",
-                            "bist", "backpressure", "longdwell"})) begin
+                            "bist", "memfault", "backpressure", "longdwell"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1673,6 +1935,14 @@ module calcorr_tb;
     end
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "memfault") begin
+      test_memfault();
+      finish_run();
+    end
+  end
+
   initial begin
     wait (started);
     if (test_name == "backpressure") begin
diff --git a/tb/files.f b/tb/files.f
index 160b606..b71f163 100644
--- a/tb/files.f
+++ b/tb/files.f
@@ -35,5 +35,6 @@ $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
+tb/sram_fault_pkg.sv
 tb/calcorr_model.sv
 tb/calcorr_tb.sv
diff --git a/tb/sram_fault_model.sv b/tb/sram_fault_model.sv
new file mode 100644
index 0000000..c918b65
--- /dev/null
+++ b/tb/sram_fault_model.sv
@@ -0,0 +1,140 @@
+// Two-port 256x32 SRAM with the kit's pins and the kit's behavioural core,
+// and one cell that the testbench can hold stuck. With no target set it
+// behaves as the kit's functional model.
+module RM_IHPSG13_2P_256x32_c2_bm_bist (
+  input         A_CLK,
+  input         A_MEN,
+  input         A_WEN,
+  input         A_REN,
+  input  [7:0]  A_ADDR,
+  input  [31:0] A_DIN,
+  input         A_DLY,
+  output [31:0] A_DOUT,
+  input  [31:0] A_BM,
+  input         A_BIST_CLK,
+  input         A_BIST_EN,
+  input         A_BIST_MEN,
+  input         A_BIST_WEN,
+  input         A_BIST_REN,
+  input  [7:0]  A_BIST_ADDR,
+  input  [31:0] A_BIST_DIN,
+  input  [31:0] A_BIST_BM,
+  input         B_CLK,
+  input         B_MEN,
+  input         B_WEN,
+  input         B_REN,
+  input  [7:0]  B_ADDR,
+  input  [31:0] B_DIN,
+  input         B_DLY,
+  output [31:0] B_DOUT,
+  input  [31:0] B_BM,
+  input         B_BIST_CLK,
+  input         B_BIST_EN,
+  input         B_BIST_MEN,
+  input         B_BIST_WEN,
+  input         B_BIST_REN,
+  input  [7:0]  B_BIST_ADDR,
+  input  [31:0] B_BIST_DIN,
+  input  [31:0] B_BIST_BM
+);
+
+  string path = "";
+  bit selected = 0;
+  logic [7:0] stuck_address = 8'd0;
+  logic [31:0] stuck_mask = 32'd0;
+  logic [31:0] stuck_bits = 32'd0;
+
+  // Netlists escape the flattened names and may prefix them, so the target's
+  // parts are found in order, each ending a part of the path, the last at its end.
+  function automatic string plain(string name);
+    string result;
+    result = "";
+    for (int i = 0; i < name.len(); i++)
+      if (name[i] != "\\" && name[i] != " ") result = {result, name.substr(i, i)};
+    return result;
+  endfunction
+
+  function automatic bit path_matches(string name, string target);
+    int position;
+    int start;
+    int stop;
+    bit found;
+    if (target.len() == 0) return 0;
+    position = 0;
+    start = 0;
+    while (start <= target.len()) begin
+      stop = start;
+      while (stop < target.len() && target[stop] != ".") stop++;
+      found = 0;
+      for (int i = position; i + stop - start <= name.len() && !found; i++) begin
+        if (name.substr(i, i + stop - start - 1) == target.substr(start, stop - 1)
+            && (i + stop - start == name.len() || name[i + stop - start] == ".")) begin
+          found = 1;
+          position = i + stop - start;
+        end
+      end
+      if (!found) return 0;
+      start = stop + 1;
+    end
+    return position == name.len();
+  endfunction
+
+  initial begin
+    path = plain($sformatf("%m"));
+    forever begin
+      @(sram_fault::serial);
+      selected = path_matches(path, plain(sram_fault::target));
+      stuck_address = 8'(sram_fault::address);
+      stuck_mask = selected ? 32'd1 << sram_fault::bit_index : 32'd0;
+      stuck_bits = sram_fault::value ? stuck_mask : 32'd0;
+      if (selected) sram_fault::taken++;
+    end
+  end
+
+  // a write to the stuck cell stores the stuck value in its bit
+  wire [31:0] a_din_stored = A_ADDR == stuck_address ? (A_DIN & ~stuck_mask) | stuck_bits : A_DIN;
+  wire [31:0] a_bist_din_stored = A_BIST_ADDR == stuck_address ? (A_BIST_DIN & ~stuck_mask) | stuck_bits : A_BIST_DIN;
+  wire [31:0] b_din_stored = B_ADDR == stuck_address ? (B_DIN & ~stuck_mask) | stuck_bits : B_DIN;
+  wire [31:0] b_bist_din_stored = B_BIST_ADDR == stuck_address ? (B_BIST_DIN & ~stuck_mask) | stuck_bits : B_BIST_DIN;
+
+  SRAM_2P_behavioral_bm_bist #(
+    .P_DATA_WIDTH(32),
+    .P_ADDR_WIDTH(8)
+  ) u_core (
+    .A_CLK(A_CLK),
+    .A_MEN(A_MEN),
+    .A_WEN(A_WEN),
+    .A_REN(A_REN),
+    .A_ADDR(A_ADDR),
+    .A_DLY(A_DLY),
+    .A_DIN(a_din_stored),
+    .A_DOUT(A_DOUT),
+    .A_BM(A_BM),
+    .A_BIST_CLK(A_BIST_CLK),
+    .A_BIST_EN(A_BIST_EN),
+    .A_BIST_MEN(A_BIST_MEN),
+    .A_BIST_WEN(A_BIST_WEN),
+    .A_BIST_REN(A_BIST_REN),
+    .A_BIST_ADDR(A_BIST_ADDR),
+    .A_BIST_DIN(a_bist_din_stored),
+    .A_BIST_BM(A_BIST_BM),
+    .B_CLK(B_CLK),
+    .B_MEN(B_MEN),
+    .B_WEN(B_WEN),
+    .B_REN(B_REN),
+    .B_ADDR(B_ADDR),
+    .B_DLY(B_DLY),
+    .B_DIN(b_din_stored),
+    .B_DOUT(B_DOUT),
+    .B_BM(B_BM),
+    .B_BIST_CLK(B_BIST_CLK),
+    .B_BIST_EN(B_BIST_EN),
+    .B_BIST_MEN(B_BIST_MEN),
+    .B_BIST_WEN(B_BIST_WEN),
+    .B_BIST_REN(B_BIST_REN),
+    .B_BIST_ADDR(B_BIST_ADDR),
+    .B_BIST_DIN(b_bist_din_stored),
+    .B_BIST_BM(B_BIST_BM)
+  );
+
+endmodule
diff --git a/tb/sram_fault_pkg.sv b/tb/sram_fault_pkg.sv
new file mode 100644
index 0000000..3cad7fb
--- /dev/null
+++ b/tb/sram_fault_pkg.sv
@@ -0,0 +1,13 @@
+package sram_fault;
+
+  // One stuck cell, placed by the testbench. The memory model whose instance
+  // path ends in target takes it, and each model that takes a new setting
+  // counts itself in taken, so that the testbench sees the fault land.
+  string target = "";
+  int unsigned address = 0;
+  int unsigned bit_index = 0;
+  bit value = 0;
+  int serial = 0;
+  int taken = 0;
+
+endpackage
