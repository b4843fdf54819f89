`timescale 1ns / 1ps

module cfg_revert_tb;

  import calcorr_pkg::*;

  localparam int HOLD_CYCLES = 8;
  localparam int OUTCOME_TIMEOUT = 64;
  localparam int ERRORS_SHOWN = 12;

  logic                               clk = 1'b0;
  logic                               rst_n = 1'b0;
  logic                               link_reset = 1'b0;
  logic                               cfg_valid = 1'b0;
  logic                               cfg_ready;
  logic                               cfg_commit = 1'b0;
  logic [7:0]                         cfg_addr = '0;
  logic [31:0]                        cfg_data = '0;
  logic                               apply_front = 1'b0;
  logic                               apply_sample = 1'b0;
  logic                               commit_request;
  logic                               revert;
  logic [4:0]                         thr_ref_active;
  logic [11:0]                        dwell_shadow;
  logic [11:0]                        dwell_active;
  logic [31:0]                        pattern_shadow;
  logic [31:0]                        pattern_active;
  logic [7:0]                         offset_shadow;
  logic [7:0]                         offset_active;
  logic [PARTITIONS-1:0]              part_we;
  logic [PARTITIONS-1:0][7:0]         part_addr;
  logic [PARTITIONS-1:0][31:0]        part_data;
  logic [15:0]                        applied_commits;
  logic [15:0]                        refused_commits;

  cfg_unit dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_reset      (link_reset),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_commit      (cfg_commit),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .apply_front     (apply_front),
    .apply_sample    (apply_sample),
    .commit_request  (commit_request),
    .revert          (revert),
    .thr_ref_active  (thr_ref_active),
    .dwell_shadow    (dwell_shadow),
    .dwell_active    (dwell_active),
    .pattern_shadow  (pattern_shadow),
    .pattern_active  (pattern_active),
    .offset_shadow   (offset_shadow),
    .offset_active   (offset_active),
    .part_we         (part_we),
    .part_addr       (part_addr),
    .part_data       (part_data),
    .applied_commits (applied_commits),
    .refused_commits (refused_commits),
    .scan_en         (1'b0)
  );

  always #5 clk = !clk;

  // reference model
  // It steps at the falling edge, from the inputs and the revert flag that
  // the next rising edge will see, so that it never races the gated clocks.
  logic [4:0]                  thr_ref_shadow_model;
  logic [4:0]                  thr_ref_active_model;
  logic [11:0]                 dwell_shadow_model;
  logic [11:0]                 dwell_active_model;
  logic [31:0]                 pattern_shadow_model;
  logic [31:0]                 pattern_active_model;
  logic [7:0]                  offset_shadow_model;
  logic [7:0]                  offset_active_model;
  logic [15:0]                 applied_model;
  logic [15:0]                 refused_model;
  logic [PARTITIONS-1:0]       we_model;
  logic [PARTITIONS-1:0][7:0]  addr_model;
  logic [PARTITIONS-1:0][31:0] data_model;
  logic [7:0]                  write_count;

  int    errors = 0;
  int    load = 0;
  int    reverts_seen = 0;
  int    reverts_expected = 0;
  bit    refusal_pending = 0;
  string phase = "reset";

  task automatic report(input string what, input logic [31:0] got, input logic [31:0] expected);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("FAIL %s in load %0d, %s: got 0x%0h, expected 0x%0h", what, load, phase, got, expected);
    end
  endtask

  task automatic reset_model();
    thr_ref_shadow_model = THR_REF_RESET;
    thr_ref_active_model = THR_REF_RESET;
    dwell_shadow_model = DWELL_RESET;
    dwell_active_model = DWELL_RESET;
    pattern_shadow_model = PATTERN_RESET;
    pattern_active_model = PATTERN_RESET;
    offset_shadow_model = OFFSET_RESET;
    offset_active_model = OFFSET_RESET;
    applied_model = '0;
    refused_model = '0;
    we_model = '0;
    write_count = '0;
  endtask

  task automatic compare();
    if (dwell_shadow !== dwell_shadow_model) report("dwell shadow", 32'(dwell_shadow), 32'(dwell_shadow_model));
    if (pattern_shadow !== pattern_shadow_model) report("pattern shadow", pattern_shadow, pattern_shadow_model);
    if (offset_shadow !== offset_shadow_model) report("offset shadow", 32'(offset_shadow), 32'(offset_shadow_model));
    if (dwell_active !== dwell_active_model) report("dwell active", 32'(dwell_active), 32'(dwell_active_model));
    if (pattern_active !== pattern_active_model) report("pattern active", pattern_active, pattern_active_model);
    if (offset_active !== offset_active_model) report("offset active", 32'(offset_active), 32'(offset_active_model));
    if (thr_ref_active !== thr_ref_active_model) report("thr_ref active", 32'(thr_ref_active), 32'(thr_ref_active_model));
    if (applied_commits !== applied_model) report("applied commits", 32'(applied_commits), 32'(applied_model));
    if (refused_commits !== refused_model) report("refused commits", 32'(refused_commits), 32'(refused_model));
    for (int p = 0; p < PARTITIONS; p++) begin
      if (part_we[p] !== we_model[p]) report($sformatf("write strobe of partition %0d", p), 32'(part_we[p]), 32'(we_model[p]));
      if (we_model[p] && part_addr[p] !== addr_model[p]) report($sformatf("address of partition %0d", p), 32'(part_addr[p]), 32'(addr_model[p]));
      if (we_model[p] && part_data[p] !== data_model[p]) report($sformatf("data of partition %0d", p), part_data[p], data_model[p]);
    end
  endtask

  task automatic step();
    logic write_move;
    logic [4:0]  thr_ref_shadow_next;
    logic [11:0] dwell_shadow_next;
    logic [31:0] pattern_shadow_next;
    logic [7:0]  offset_shadow_next;
    write_move = cfg_valid && cfg_ready && !cfg_commit;
    thr_ref_shadow_next = thr_ref_shadow_model;
    dwell_shadow_next = dwell_shadow_model;
    pattern_shadow_next = pattern_shadow_model;
    offset_shadow_next = offset_shadow_model;

    // shadows
    if (revert) begin
      thr_ref_shadow_next = thr_ref_active_model;
      dwell_shadow_next = dwell_active_model;
      pattern_shadow_next = pattern_active_model;
      offset_shadow_next = offset_active_model;
    end else if (write_move) begin
      case (cfg_addr)
        ADDR_THR_REF: thr_ref_shadow_next = cfg_data[4:0];
        ADDR_DWELL:   dwell_shadow_next = cfg_data[11:0];
        ADDR_PATTERN: pattern_shadow_next = cfg_data;
        ADDR_OFFSET:  offset_shadow_next = cfg_data[7:0];
        default: ;
      endcase
    end

    // actives
    if (apply_front) begin
      dwell_active_model = dwell_shadow_model;
      pattern_active_model = pattern_shadow_model;
      offset_active_model = offset_shadow_model;
    end
    if (apply_sample) begin
      thr_ref_active_model = thr_ref_shadow_model;
      applied_model++;
    end

    thr_ref_shadow_model = thr_ref_shadow_next;
    dwell_shadow_model = dwell_shadow_next;
    pattern_shadow_model = pattern_shadow_next;
    offset_shadow_model = offset_shadow_next;

    // write count and broadcast
    if (link_reset) begin
      write_count = '0;
    end else if (write_move) begin
      write_count++;
    end
    for (int p = 0; p < PARTITIONS - 1; p++) begin
      we_model[p] = we_model[p+1];
      addr_model[p] = addr_model[p+1];
      data_model[p] = data_model[p+1];
    end
    we_model[PARTITIONS-1] = write_move;
    addr_model[PARTITIONS-1] = cfg_addr;
    data_model[PARTITIONS-1] = cfg_data;
  endtask

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_model();
    end else begin
      // a refusal counts at the edge that raises the revert
      if (revert) begin
        reverts_seen++;
        if (refusal_pending) begin
          refused_model++;
          refusal_pending = 0;
        end
      end
      compare();
      step();
      if (revert) phase = "after the revert";
    end
  end

  // stimulus
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // The inputs that no item qualifies carry noise, so that a register that
  // loads without a move is seen.
  task automatic idle_inputs();
    cfg_valid = 1'b0;
    cfg_commit = 1'($urandom);
    cfg_addr = 8'($urandom_range(ADDR_THR_REF, ADDR_OFFSET));
    cfg_data = $urandom;
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      next_cycle();
      idle_inputs();
    end
  endtask

  // cycles that keep the item on offer
  task automatic hold(input int count);
    repeat (count) next_cycle();
  endtask

  // one item, held until it moves
  task automatic send(input logic commit, input logic [7:0] addr, input logic [31:0] data);
    logic moved;
    cfg_valid = 1'b1;
    cfg_commit = commit;
    cfg_addr = addr;
    cfg_data = data;
    do begin
      @(negedge clk);
      moved = cfg_ready;
      next_cycle();
    end while (!moved);
    idle_inputs();
  endtask

  // a value that differs from the active one
  function automatic logic [31:0] fresh(input logic [7:0] addr);
    logic [31:0] value;
    value = $urandom;
    case (addr)
      ADDR_THR_REF: value = 32'(5'(thr_ref_active_model ^ 5'($urandom_range(1, 31))));
      ADDR_DWELL:   value = 32'($urandom_range(DWELL_MIN, DWELL_MAX));
      ADDR_PATTERN: value = pattern_active_model ^ ($urandom | 32'h1);
      ADDR_OFFSET:  value = 32'(8'(offset_active_model ^ 8'($urandom_range(1, 255))));
      default: ;
    endcase
    if (addr == ADDR_DWELL && 12'(value) == dwell_active_model) value = 32'(dwell_active_model ^ 12'h001);
    return value;
  endfunction

  function automatic logic [7:0] any_address();
    case ($urandom_range(5))
      0: return ADDR_COEF + 8'($urandom_range(15));
      1: return ADDR_THR + 8'($urandom_range(15));
      default: return 8'($urandom_range(ADDR_THR_REF, ADDR_OFFSET));
    endcase
  endfunction

  task automatic write(input logic [7:0] addr, input int gap);
    idle(gap);
    send(1'b0, addr, fresh(addr));
  endtask

  // writes to every shadow of the top and a few partition registers
  task automatic write_all(input int extra);
    logic [7:0] order [$];
    order = {ADDR_THR_REF, ADDR_DWELL, ADDR_PATTERN, ADDR_OFFSET};
    order.shuffle();
    for (int k = 0; k < 4; k++) write(order[k], $urandom_range(0, 2));
    for (int k = 0; k < extra; k++) write(any_address(), $urandom_range(0, 2));
  endtask

  task automatic pulse_apply(input int lead, input int offset);
    hold(lead);
    phase = "at the boundary";
    apply_front = 1'b1;
    apply_sample = offset == 0;
    next_cycle();
    apply_front = 1'b0;
    apply_sample = 1'b0;
    if (offset > 0) begin
      hold(offset - 1);
      apply_sample = 1'b1;
      next_cycle();
      apply_sample = 1'b0;
    end
    phase = "after the apply";
  endtask

  // The commit's outcome is a revert or a request to the sequencer, which
  // applies the load after a lead and an offset. The commit item moves only
  // after the hold that follows either.
  task automatic commit(input logic refuse, input logic [7:0] count, input bit reset_while_waiting = 0);
    int waited;
    int since;
    logic moved;
    logic accepted;
    logic refused;

    phase = refuse ? "commit to refuse" : "commit to accept";
    if (refuse) begin
      refusal_pending = 1;
      reverts_expected++;
    end
    cfg_valid = 1'b1;
    cfg_commit = 1'b1;
    cfg_addr = 8'($urandom);
    cfg_data = {24'd0, count};

    waited = 0;
    accepted = 1'b0;
    refused = 1'b0;
    while (!accepted && !refused && waited < OUTCOME_TIMEOUT) begin
      @(negedge clk);
      accepted = commit_request;
      refused = revert;
      if (cfg_ready) begin
        errors++;
        $display("FAIL commit of load %0d taken before its outcome", load);
      end
      next_cycle();
      waited++;
    end
    if (!accepted && !refused) begin
      errors++;
      $display("FAIL commit of load %0d: no outcome within %0d cycles", load, OUTCOME_TIMEOUT);
    end else if (accepted == refuse) begin
      errors++;
      $display("FAIL commit of load %0d %s, expected it %s", load,
               accepted ? "accepted" : "refused", refuse ? "refused" : "accepted");
    end

    if (accepted) begin
      phase = "waiting for the boundary";
      if (reset_while_waiting) begin
        hold(2);
        link_reset = 1'b1;
        hold(3);
        link_reset = 1'b0;
      end
      pulse_apply($urandom_range(0, 20), $urandom_range(0, 12));
    end

    since = 0;
    do begin
      @(negedge clk);
      moved = cfg_ready;
      if (commit_request) begin
        errors++;
        $display("FAIL commit of load %0d still requested after the apply", load);
      end
      next_cycle();
      since++;
    end while (!moved && since < OUTCOME_TIMEOUT);
    if (!moved || since <= HOLD_CYCLES) begin
      errors++;
      $display("FAIL commit of load %0d taken %0d cycles after the apply or the revert", load, since);
    end
    idle_inputs();
    write_count = '0;
  endtask

  task automatic link_reset_pulse(input int length);
    phase = "link reset";
    reverts_expected++;
    link_reset = 1'b1;
    idle(length);
    link_reset = 1'b0;
    idle(2);
  endtask

  task automatic begin_load();
    load++;
    phase = "writes";
  endtask

  // a load with random writes and a commit that is refused when asked
  task automatic random_load(input logic refuse);
    int writes;
    begin_load();
    writes = $urandom_range(0, 12);
    for (int k = 0; k < writes; k++) write(any_address(), $urandom_range(0, 3));
    idle($urandom_range(0, 3));
    commit(refuse, refuse ? 8'(write_count + $urandom_range(1, 255)) : write_count);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    idle_inputs();
    @(posedge clk);
    #1;
    rst_n = 1'b1;

    // a write in the first cycle out of reset, then a refused load
    begin_load();
    send(1'b0, ADDR_PATTERN, fresh(ADDR_PATTERN));
    write_all(3);
    commit(1'b1, 8'(write_count + 1));

    // a load straight behind the refusal, then one that is refused over applied values
    begin_load();
    write_all(2);
    commit(1'b0, write_count);
    begin_load();
    write_all(4);
    commit(1'b1, 8'(write_count - 1));
    idle(3);

    // a thr_ref that was reverted must not reach the next apply
    begin_load();
    write(ADDR_DWELL, 0);
    write(ADDR_COEF, 1);
    commit(1'b0, write_count);

    // the count wraps at 256
    begin_load();
    for (int k = 0; k < 259; k++) write(any_address(), 0);
    commit(1'b0, write_count);

    // a load cut by a link reset, and one that follows it
    begin_load();
    write_all(1);
    idle(2);
    link_reset_pulse(3);
    phase = "after the link reset";
    begin_load();
    write(ADDR_OFFSET, 0);
    write(ADDR_PATTERN, 0);
    commit(1'b0, write_count);

    // a link reset while an accepted commit waits leaves the load to apply
    begin_load();
    write_all(2);
    commit(1'b0, write_count, 1);

    // a sample reset in the middle of a load, with a write in its first cycle after
    begin_load();
    write_all(0);
    begin_load();
    write(ADDR_DWELL, 1);
    write(ADDR_THR_REF, 0);
    @(negedge clk);
    rst_n = 1'b0;
    phase = "reset";
    idle(2);
    rst_n = 1'b1;
    refusal_pending = 0;
    begin_load();
    send(1'b0, ADDR_THR_REF, fresh(ADDR_THR_REF));
    write_all(1);
    commit(1'b1, 8'(write_count + 7));
    begin_load();
    write_all(0);
    commit(1'b0, write_count);

    for (int n = 0; n < 60; n++) begin
      random_load($urandom_range(99) < 40);
      if (n % 10 == 4) begin
        begin_load();
        write_all($urandom_range(0, 3));
        link_reset_pulse($urandom_range(1, 5));
      end
    end
    idle(PARTITIONS + 4);

    $display("%0d loads, %0d reverts, %0d applied and %0d refused since the last reset",
             load, reverts_seen, applied_commits, refused_commits);
    if (reverts_seen != reverts_expected) begin
      errors++;
      $display("FAIL %0d reverts, expected %0d", reverts_seen, reverts_expected);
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
