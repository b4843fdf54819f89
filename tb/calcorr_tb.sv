`timescale 1ns / 1ps

module calcorr_tb;

  import calcorr_pkg::*;
  import calcorr_model::*;

  // scheduling margins in clk_sample cycles
  localparam int GUARD = 400;
  localparam int NEAR = 150;
  localparam int ANCHOR_LIMIT = 64;

  // link cycles after a reset in which words already on their way may still leave
  localparam int RESET_CUT_CYCLES = 6;
  localparam int BIST_GRACE_CYCLES = 16;

  // rising edges of clk_link after rst_link_n rises at which the link stays idle
  localparam int LINK_RECOVERY_EDGES = 10;

  localparam real TCK_PERIOD = 50.0;

  // memory test timing that the bench checks exactly: clk_sample cycles from the second rising edge
  // after Update-DR to the done edge, rising edges of tck after Update-IR to the end of the mode,
  // and the extra low time of tck that lets the clock switch settle between edges
  localparam int MBIST_EXACT_CYCLES = 2570;
  localparam int MODE_EXIT_EDGES = 4;
  localparam real TCK_SLOW_EXTRA = 1000.0;

  localparam int MODE_NOISE = 0;
  localparam int MODE_VIRUS = 1;
  localparam int MODE_STEP = 2;
  localparam int MODE_LAGS = 3;

  localparam int OUTCOME_ON_TIME = 1;
  localparam int OUTCOME_LATE = 2;
  localparam int OUTCOME_MISMATCH = 3;
  localparam int OUTCOME_ABANDONED = 4;

  logic clk_sample;
  logic rst_sample_n;
  logic clk_link;
  logic rst_link_n;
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
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  calcorr dut (
    .clk_sample(clk_sample),
    .rst_sample_n(rst_sample_n),
    .clk_link(clk_link),
    .rst_link_n(rst_link_n),
    .adc_rx_data(adc_rx_data),
    .adc_ref_data(adc_ref_data),
    .aligned_data(aligned_data),
    .fe_state(fe_state),
    .fe_dwell_start(fe_dwell_start),
    .fe_cycle_start(fe_cycle_start),
    .link_in_data(link_in_data),
    .link_in_valid(link_in_valid),
    .link_in_ready(link_in_ready),
    .link_out_data(link_out_data),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // initialized at declaration because gate-level runs fill every other variable at random
  bit prepared = 0;
  bit started = 0;
  reference_model model = null;
  mbist_register mbist = null;
  string test_name;
  real sample_period;
  int sample_edge;
  int link_cycle;
  int errors;
  int notes;
  realtime tap_capture_time;
  realtime tap_update_time;
  string mbist_step;

  // failure bits [19:1] that the latest run must report at done, and those of the next run
  logic [19:1] mbist_failures = 0;
  logic [19:1] planned_failures = 0;

  // stimulus
  int stimulus_mode;
  int zero_until;
  int gain[4];
  int step_level[4];
  int delay[RECEIVERS];
  int noise_amplitude;
  int common_noise[256];
  int stim_rx[RECEIVERS];
  int stim_ref;

  // sample domain
  bit anchor_armed;
  int release_edge;
  int aligned_from;
  bit bist_active;
  int fe_failures;
  int aligned_failures;
  int aligned_first_bad;
  int aligned_last_bad;
  int aligned_bad_samples;

  // link input
  word_t send_queue[$];
  bit send_enable;
  bit in_offered;
  bit in_taken;
  int words_accepted;
  int sample_reset_request;
  int link_reset_request;
  int link_release_cycle;

  // link output
  int ready_percent;
  bit ready_hold_low;
  bit ready_bursts;
  int burst_left;
  bit out_waiting;
  word_t out_waiting_data;
  word_t out_last_data;

  // result checking
  cycle_result expected_cycles[$];
  int packet_index;
  word_queue_t received;
  int arrival[$];
  int received_length;
  int old_generation_until;
  int reset_cut_cycle;
  bit bist_drop_pending;
  bit overrun_allowed;
  int abandon_count;
  int cut_count;
  int packet_failures;
  int packets_matched;
  int cycle_outcome[int];
  bit cycle_bad[int];
  int cycle_words[int];

  // loads
  word_t load_address[$];
  word_t load_value[$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("FAIL %0.1f ns: %s", $realtime, message);
    else if (errors == 41) $display("FAIL further failures not shown");
  endfunction

  function automatic void note(string message);
    notes++;
    $display("NOTE %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int cycle_key(int generation, int number);
    return generation * 65536 + number;
  endfunction

  function automatic int clip6(int value);
    if (value > 31) return 31;
    if (value < -32) return -32;
    return value;
  endfunction

  function automatic int uniform(int limit);
    return int'($urandom_range(2 * limit)) - limit;
  endfunction

  function automatic int common(int n);
    return common_noise[(n + 256) % 256];
  endfunction

  // clocks

  initial begin
    sample_period = 7.407;
    void'($value$plusargs("period_ns=%f", sample_period));
    clk_sample = 0;
    forever #(sample_period / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    clk_link = 0;
    forever #10.0 clk_link = ~clk_link;
  end

  // tck may be stopped low, as IEEE 1149.1 allows: tck_delay lengthens the next low phase once,
  // tck_slow every low phase
  real tck_delay = 0.0;
  real tck_slow = 0.0;

  initial begin
    tck = 0;
    forever begin
      #(TCK_PERIOD / 2.0 + tck_slow + tck_delay);
      tck_delay = 0.0;
      tck = 1;
      #(TCK_PERIOD / 2.0);
      tck = 0;
    end
  end

  // recent rising edges of both clocks, for the exact memory test timing
  realtime tck_rises[$];
  realtime sample_rises[$];

  always @(posedge tck) begin
    tck_rises.push_back($realtime);
    if (tck_rises.size() > 128) void'(tck_rises.pop_front());
  end

  always @(posedge clk_sample) begin
    sample_rises.push_back($realtime);
    if (sample_rises.size() > 8) void'(sample_rises.pop_front());
  end

  // stimulus

  function automatic void make_sample(int n);
    int state;
    int position;
    int weight;
    int sign;
    int level;
    common_noise[(n + 32) % 256] = int'($urandom_range(12)) + int'($urandom_range(12)) - 12;
    stim_ref = 0;
    foreach (stim_rx[r]) stim_rx[r] = 0;
    if (n <= zero_until) return;
    model.sample_view(n, state, position);
    case (stimulus_mode)
      MODE_VIRUS: begin
        stim_ref = int'($urandom_range(63)) - 32;
        foreach (stim_rx[r]) stim_rx[r] = int'($urandom_range(63)) - 32;
      end
      MODE_STEP: begin
        if (state < 0) return;
        level = step_level[state];
        sign = state % 2 == 0 ? 1 : -1;
        stim_ref = position < BLANK_CYCLES ? -level : level;
        foreach (stim_rx[r]) stim_rx[r] = sign * (level + r % 3);
      end
      MODE_LAGS: begin
        if (state < 0) return;
        if (state < 2) begin
          if (position % 64 == 50) begin
            stim_ref = -20;
            foreach (stim_rx[r]) stim_rx[r] = -20;
          end
        end else begin
          stim_ref = common(n);
          foreach (stim_rx[r]) stim_rx[r] = common(n - delay[r]);
        end
      end
      default: begin
        weight = state < 0 ? 0 : gain[state];
        if (state >= 0 && position < BLANK_CYCLES) weight = int'($urandom_range(8));
        stim_ref = clip6(common(n) + uniform(2));
        foreach (stim_rx[r]) stim_rx[r] = clip6((weight * common(n - delay[r])) / 4 + uniform(noise_amplitude));
      end
    endcase
  endfunction

  // sample domain, one step per clk_sample edge

  function automatic void check_fe(int e);
    if (fe_state !== 2'(model.state_now) || fe_dwell_start !== model.dwell_start_now
        || fe_cycle_start !== model.cycle_start_now) begin
      fe_failures++;
      if (fe_failures <= 10)
        fail($sformatf("edge %0d: fe_state %b fe_dwell_start %b fe_cycle_start %b, expected %b %b %b",
                       e, fe_state, fe_dwell_start, fe_cycle_start, 2'(model.state_now),
                       model.dwell_start_now, model.cycle_start_now));
      else errors++;
    end
  endfunction

  function automatic void check_aligned(int e);
    int n;
    bit bad;
    logic [7:0] expected;
    n = e - 6;
    bad = 0;
    for (int r = 0; r < RECEIVERS; r++) begin
      expected = 8'(model.aligned(r, n));
      if (aligned_data[8*r +: 8] !== expected) begin
        bad = 1;
        aligned_failures++;
        if (aligned_failures <= 6)
          fail($sformatf("aligned_data receiver %0d sample %0d: expected %02h got %02h (previous coefficients give %02h)",
                         r, n, expected, aligned_data[8*r +: 8], 8'(model.aligned_before(r, n))));
        else errors++;
      end
    end
    if (bad) begin
      if (aligned_bad_samples == 0) aligned_first_bad = n;
      aligned_last_bad = n;
      aligned_bad_samples++;
    end
  endfunction

  function automatic void sample_step();
    int e;
    sample_edge++;
    e = sample_edge;

    if (rst_sample_n === 1'b1 && !bist_active) begin
      if (!model.running) begin
        if (anchor_armed) begin
          if (fe_cycle_start === 1'b1) begin
            model.start(e);
            aligned_from = e + 14;
            zero_until = e + 4;
            check_fe(e);
          end else if (fe_dwell_start === 1'b1) begin
            fail($sformatf("edge %0d: fe_dwell_start before the first fe_cycle_start after reset", e));
          end else if (e > release_edge + ANCHOR_LIMIT) begin
            fail($sformatf("no fe_cycle_start within %0d cycles of the reset release", ANCHOR_LIMIT));
            anchor_armed = 0;
          end
        end
      end else begin
        model.advance(e);
        check_fe(e);
      end
      if (model.running && e >= aligned_from) check_aligned(e);
      if (e > release_edge + 4 && scan_out !== 8'h00) fail($sformatf("scan_out %02h in functional operation", scan_out));
    end

    make_sample(e + 1);
    for (int r = 0; r < RECEIVERS; r++) adc_rx_data[6*r +: 6] = 6'(stim_rx[r]);
    adc_ref_data = 6'(stim_ref);
    model.push_sample(e + 1, stim_rx, stim_ref);
    model.integrate(e + 1 - HALF_LAGS);
    while (model.completed.size() > 0) expected_cycles.push_back(model.completed.pop_front());
  endfunction

  always @(negedge clk_sample) if (prepared) sample_step();

  // resets, applied at a link clock edge so that no transfer is in flight

  function automatic void sample_reset_asserted();
    rst_sample_n = 0;
    mbist.sample_reset_asserted($realtime);
    model.sample_reset();
    anchor_armed = 0;
    zero_until = 32'h7FFF_FFFF;
    old_generation_until = link_cycle + RESET_CUT_CYCLES;
    reset_cut_cycle = link_cycle;
  endfunction

  function automatic void sample_reset_released();
    rst_sample_n = 1;
    mbist.sample_reset_released($realtime);
    release_edge = sample_edge;
    anchor_armed = 1;
  endfunction

  function automatic void link_reset_asserted();
    cycle_result c;
    rst_link_n = 0;
    model.link_reset();
    out_waiting = 0;

    // the readout in progress is abandoned and counted
    if (expected_cycles.size() > 0 && expected_cycles[0].generation == model.generation) begin
      c = expected_cycles[0];
      model.abandon_edges.push_back(sample_edge);
      abandon_count++;
      cycle_outcome[cycle_key(c.generation, c.number)] = OUTCOME_ABANDONED;
      void'(expected_cycles.pop_front());
    end else begin
      note("link reset with no readout in progress");
    end
    packet_index = 0;
    received.delete();
    arrival.delete();
  endfunction

  task automatic set_sample_reset(bit level);
    sample_reset_request = level;
    while (sample_reset_request != -1) @(negedge clk_sample);
  endtask

  task automatic set_link_reset(bit level);
    link_reset_request = level;
    while (link_reset_request != -1) @(negedge clk_sample);
  endtask

  // link, one step per clk_link edge

  function automatic bit near_swap();
    int previous_swap;
    int next_swap;
    if (!model.running) return 1;
    previous_swap = model.current.start_edge + model.current.offset;
    next_swap = model.next_cycle_edge() + model.current.offset;
    return (sample_edge - previous_swap < NEAR && previous_swap - sample_edge < NEAR) || next_swap - sample_edge < NEAR;
  endfunction

  function automatic void accept_input(word_t w);
    int header_before;
    int crc_before;
    int range_before;
    int refused_before;
    bit pending_before;
    if (model.holding()) fail($sformatf("link took word %08h while a commit waits and the next packet is already held", w));
    header_before = model.header_errors;
    crc_before = model.crc_errors;
    range_before = model.range_errors;
    refused_before = model.refused;
    pending_before = model.pending;
    model.link_word(w);
    words_accepted++;
    if ((model.header_errors != header_before || model.crc_errors != crc_before
         || model.range_errors != range_before || model.refused != refused_before) && near_swap())
      fail("bench timing: a counter changed too close to a swap");
    if (model.pending && !pending_before && (!model.running || model.next_cycle_edge() - sample_edge < NEAR))
      fail("bench timing: a commit was accepted too close to a Walsh-cycle boundary");
  endfunction

  function automatic bit result_header(word_t w);
    if (!header_framed(w)) return 0;
    if (w[23:20] == TYPE_RESULT) return w[19:8] == RESULT_LENGTH || w[19:8] == POWER_LENGTH;
    if (w[23:20] == TYPE_STATUS) return w[19:8] == STATUS_LENGTH;
    return 0;
  endfunction

  function automatic string packet_name(cycle_result c, int index);
    if (index < RECEIVERS) return $sformatf("cycle %0d receiver %0d", c.number, index);
    if (index == RECEIVERS) return $sformatf("cycle %0d power", c.number);
    return $sformatf("cycle %0d status", c.number);
  endfunction

  function automatic bit same_words(word_queue_t a, word_queue_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] !== b[i]) return 0;
    return 1;
  endfunction

  // a packet completed with zero words and an error trailer after a cut
  function automatic bit cut_form(word_queue_t got, word_queue_t expected, output int first_zero);
    int last;
    first_zero = 0;
    if (got.size() != expected.size() || got[0] !== expected[0]) return 0;
    last = got.size() - 1;
    first_zero = last;
    while (first_zero > 1 && got[first_zero - 1] == 0) first_zero--;
    for (int i = 1; i < first_zero; i++) if (got[i] !== expected[i]) return 0;
    return got[last] == ~crc32_words(got, last);
  endfunction

  function automatic void finish_cycle(cycle_result c, int outcome);
    int key;
    key = cycle_key(c.generation, c.number);
    if (outcome != OUTCOME_ABANDONED && cycle_bad.exists(key)) outcome = OUTCOME_MISMATCH;
    cycle_outcome[key] = outcome;
    void'(expected_cycles.pop_front());
    packet_index = 0;
  endfunction

  function automatic void abandon_front(string how);
    cycle_result c;
    c = expected_cycles[0];
    if (!overrun_allowed) fail($sformatf("readout of cycle %0d abandoned (%s) although the link kept up", c.number, how));
    if (model.swap_edge_of.exists(c.swap_serial + 1)) model.abandon_edges.push_back(model.swap_edge_of[c.swap_serial + 1]);
    else model.abandon_edges.push_back(sample_edge);
    abandon_count++;
    finish_cycle(c, OUTCOME_ABANDONED);
  endfunction

  function automatic void packet_done();
    cycle_result c;
    word_queue_t expected;
    int first_zero;
    int differing;
    int first_difference;
    int key;
    bit again;

    // a packet found to belong to a later cycle is matched again from the top
    do begin
      again = 0;
      // a sample reset lets only the packet already on its way finish
      while (expected_cycles.size() > 0 && expected_cycles[0].generation != model.generation
             && arrival[0] > old_generation_until) begin
        void'(expected_cycles.pop_front());
        packet_index = 0;
      end
      if (expected_cycles.size() == 0) begin
        fail($sformatf("unexpected packet, header %08h meta %08h", received[0], received[1]));
        return;
      end

      c = expected_cycles[0];
      expected = model.expected_packet(c, packet_index);
      if (same_words(received, expected)) begin
        packets_matched++;
        packet_index++;
        if (packet_index == CYCLE_PACKETS)
          finish_cycle(c, c.generation == model.generation && model.swap_serial == c.swap_serial ? OUTCOME_ON_TIME : OUTCOME_LATE);
        return;
      end

      if (cut_form(received, expected, first_zero)) begin
        cut_count++;
        if (c.generation != model.generation) begin
          if (first_zero > 1 && arrival[first_zero - 1] > reset_cut_cycle + RESET_CUT_CYCLES)
            fail($sformatf("%s: result words still sent %0d link cycles after the sample reset",
                           packet_name(c, packet_index), arrival[first_zero - 1] - reset_cut_cycle));
          while (expected_cycles.size() > 0 && expected_cycles[0].generation != model.generation) void'(expected_cycles.pop_front());
          packet_index = 0;
          return;
        end
        if (model.swap_serial <= c.swap_serial)
          fail($sformatf("%s closed with an error trailer before the next swap", packet_name(c, packet_index)));
        abandon_front("packet cut");
        return;
      end

      // the block went on to a later cycle: a restart discarded the front one, or a swap cut it at a packet boundary
      if (expected_cycles.size() > 1 && received[0][23:20] == TYPE_RESULT && received[1][4:0] == 0
          && received[1][31:16] != c.number[15:0]) begin
        for (int i = 1; i < expected_cycles.size(); i++) begin
          cycle_result target;
          if (received[1][31:16] != expected_cycles[i].number[15:0]) continue;
          target = expected_cycles[i];
          while (expected_cycles[0] != target) begin
            if (expected_cycles[0].optional && packet_index == 0) begin
              note($sformatf("cycle %0d, integrated across an offset change from zero, was discarded", expected_cycles[0].number));
              expected_cycles[0].discarded = 1;
              void'(expected_cycles.pop_front());
            end else begin
              if (model.swap_serial <= expected_cycles[0].swap_serial)
                fail($sformatf("cycle %0d left unfinished before the next swap", expected_cycles[0].number));
              abandon_front("packets missing");
            end
          end
          again = 1;
          break;
        end
      end
      if (again) continue;

      // mismatch
      differing = 0;
      first_difference = -1;
      foreach (received[i]) begin
        if (i >= expected.size() || received[i] !== expected[i]) begin
          differing++;
          if (first_difference < 0) first_difference = i;
        end
      end
      packet_failures++;
      key = cycle_key(c.generation, c.number);
      cycle_bad[key] = 1;
      if (packet_failures <= 12)
        fail($sformatf("%s word %0d of %0d: expected %08h got %08h (%0d words differ)",
                       packet_name(c, packet_index), first_difference, received.size(),
                       first_difference < expected.size() ? expected[first_difference] : 32'hx,
                       received[first_difference], differing));
      else errors++;
      packet_index++;
      if (packet_index == CYCLE_PACKETS) finish_cycle(c, OUTCOME_MISMATCH);

    end while (again);
  endfunction

  function automatic void receive_word(word_t w);
    if (received.size() == 0) begin
      if (!result_header(w)) begin
        fail($sformatf("link word %08h where a packet header was expected", w));
        return;
      end
      received_length = int'(w[19:8]) + 2;
    end
    received.push_back(w);
    arrival.push_back(link_cycle);
    if (expected_cycles.size() > 0) begin
      if (cycle_words.exists(cycle_key(expected_cycles[0].generation, expected_cycles[0].number)))
        cycle_words[cycle_key(expected_cycles[0].generation, expected_cycles[0].number)]++;
      else cycle_words[cycle_key(expected_cycles[0].generation, expected_cycles[0].number)] = 1;
    end
    if (received.size() == received_length) begin
      packet_done();
      received.delete();
      arrival.delete();
    end
  endfunction

  task automatic link_step();
    bit link_held;
    bit input_blocked;
    link_cycle++;

    if (sample_reset_request == 0) sample_reset_asserted();
    if (sample_reset_request == 1) sample_reset_released();
    sample_reset_request = -1;
    if (link_reset_request == 0) link_reset_asserted();
    if (link_reset_request == 1) begin
      rst_link_n = 1;
      link_release_cycle = link_cycle;
    end
    link_reset_request = -1;

    if (in_offered && in_taken) begin
      void'(send_queue.pop_front());
      in_offered = 0;
    end
    in_taken = 0;
    if (!in_offered && send_enable && send_queue.size() > 0) begin
      link_in_data = send_queue[0];
      in_offered = 1;
    end
    link_in_valid = in_offered;

    if (ready_bursts && burst_left == 0 && $urandom_range(299) == 0) burst_left = 20;
    if (burst_left > 0) burst_left--;
    link_out_ready = !ready_hold_low && burst_left == 0 && $urandom_range(99) < ready_percent;

    // read the outputs only after the new inputs have settled, so that a path from ready or valid to the
    // other side shows in the transfer decided here
    #0.1;

    link_held = !rst_link_n || (bist_active && link_cycle > old_generation_until);
    input_blocked = link_held || !rst_sample_n;
    if (link_cycle > 16 && rst_link_n && ($isunknown(link_in_ready) || $isunknown(link_out_valid)))
      fail("link_in_ready or link_out_valid unknown after reset");
    if (input_blocked && link_in_ready === 1'b1) fail("link_in_ready high while the logic behind it is in reset");
    if (link_held && link_out_valid === 1'b1) fail("link_out_valid high while the link domain is in reset");
    if (out_waiting && !link_held && (link_out_valid !== 1'b1 || link_out_data !== out_waiting_data))
      fail($sformatf("offered word %08h withdrawn before it was taken (valid %b data %08h)",
                     out_waiting_data, link_out_valid, link_out_data));

    // recovery from a link reset
    if (rst_link_n && link_cycle - link_release_cycle < LINK_RECOVERY_EDGES
        && (link_in_ready === 1'b1 || link_out_valid === 1'b1))
      fail($sformatf("link_in_ready %b link_out_valid %b %0d link cycles after rst_link_n rose",
                     link_in_ready, link_out_valid, link_cycle - link_release_cycle));

    // an idle link output keeps its last word
    if (!rst_link_n) begin
      if (link_out_data !== 32'd0) fail($sformatf("link_out_data %08h while the link domain is in reset", link_out_data));
    end else if (link_out_valid !== 1'b1 && link_out_data !== out_last_data && !(bist_active && link_out_data === 32'd0))
      fail($sformatf("link_out_data changed from %08h to %08h while link_out_valid was low", out_last_data, link_out_data));
    out_last_data = link_out_data;

    if (link_in_valid && link_in_ready === 1'b1 && !input_blocked) begin
      in_taken = 1;
      accept_input(link_in_data);
    end
    out_waiting = 0;
    if (link_out_valid === 1'b1 && !link_held) begin
      if (link_out_ready) receive_word(link_out_data);
      else begin
        out_waiting = 1;
        out_waiting_data = link_out_data;
      end
    end

    // entering memory test resets the link domain too, which truncates the packet in progress
    if (bist_drop_pending && link_cycle > old_generation_until) begin
      bist_drop_pending = 0;
      received.delete();
      arrival.delete();
      while (expected_cycles.size() > 0 && expected_cycles[0].generation != model.generation) void'(expected_cycles.pop_front());
      packet_index = 0;
    end
  endtask

  always @(negedge clk_link) if (prepared) link_step();

  always @(tdo) if (prepared && trst_n === 1'b1 && tck === 1'b1) fail("tdo changed while tck was high");

  // test access port

  task automatic tap_clock(bit mode, bit data, output bit captured);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    captured = tdo;
  endtask

  task automatic tap_ir(logic [3:0] instruction, output logic [3:0] captured);
    bit unused;
    bit out;
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, instruction[i], out);
      captured[i] = out;
    end
    if (instruction == 4'b1000) bist_enter();
    else if (bist_active) bist_exit();
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  task automatic tap_dr(int length, logic [31:0] data, output logic [31:0] captured);
    bit unused;
    bit out;
    captured = 0;
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tap_capture_time = $realtime;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data[i], out);
      captured[i] = out;
    end
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_update_time = $realtime;
  endtask

  // instruction scan through Pause-IR after two bits, for codes other than MBIST
  task automatic tap_ir_paused(logic [3:0] instruction, output logic [3:0] captured);
    bit unused;
    bit out;
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 1 || i == 3, instruction[i], out);
      captured[i] = out;
      if (i == 1) begin
        tap_clock(0, 0, unused);
        tap_clock(0, 0, unused);
        tap_clock(1, 0, unused);
        tap_clock(0, 0, unused);
      end
    end
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  // two data scans joined at Update-DR, with no pass through Run-Test/Idle
  task automatic tap_dr_twice(output logic [31:0] first, output logic [31:0] second);
    bit unused;
    bit out;
    first = 0;
    second = 0;
    tap_clock(1, 0, unused);
    for (int scan = 0; scan < 2; scan++) begin
      tap_clock(0, 0, unused);
      tap_clock(0, 0, unused);
      for (int i = 0; i < 32; i++) begin
        tap_clock(i == 31, 0, out);
        if (scan == 0) first[i] = out;
        else second[i] = out;
      end
      tap_clock(1, 0, unused);
      tap_clock(scan == 0, 0, unused);
    end
  endtask

  // data scan through Pause-DR halfway
  task automatic tap_dr_paused(int length, logic [31:0] data, output logic [31:0] captured);
    bit unused;
    bit out;
    captured = 0;
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length / 2 - 1 || i == length - 1, data[i], out);
      captured[i] = out;
      if (i == length / 2 - 1) begin
        tap_clock(0, 0, unused);
        tap_clock(0, 0, unused);
        tap_clock(1, 0, unused);
        tap_clock(0, 0, unused);
      end
    end
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  task automatic tap_check_idcode();
    logic [3:0] captured_ir;
    logic [31:0] captured;
    tap_ir(4'b0001, captured_ir);
    if (captured_ir !== 4'b0101) fail($sformatf("instruction register captured %b, expected 0101", captured_ir));
    tap_dr(32, 0, captured);
    if (captured !== IDCODE) fail($sformatf("IDCODE read %08h, expected %08h", captured, IDCODE));
  endtask

  task automatic tap_reset();
    bit unused;
    @(negedge tck);
    trst_n = 0;
    if (bist_active) bist_exit();
    repeat (3) @(negedge tck);
    trst_n = 1;
    tap_clock(0, 0, unused);
  endtask

  task automatic tap_tms_reset();
    bit unused;
    repeat (5) tap_clock(1, 0, unused);
    if (bist_active) bist_exit();
    tap_clock(0, 0, unused);
  endtask

  task automatic tap_check_bypass(logic [3:0] instruction);
    logic [3:0] captured_ir;
    logic [31:0] pattern;
    logic [31:0] captured;
    pattern = $urandom() | 32'h8000_0001;
    tap_ir(instruction, captured_ir);
    tap_dr(32, pattern, captured);
    if (captured !== {pattern[30:0], 1'b0})
      fail($sformatf("instruction %b: shifted %08h through the data register and read %08h, expected a one-bit bypass",
                     instruction, pattern, captured));
  endtask

  // memory test scan: capture the status, check it and write the run bit
  function automatic void mbist_check(logic [19:0] status);
    int due;
    due = mbist.done_due(tap_capture_time);
    if (due != DONE_FREE && status[0] !== 1'(due))
      fail($sformatf("%s: done read %b, expected %0d, status %05h", mbist_step, status[0], due, status));
    if (status[0] !== 1'b1 && status !== 0) fail($sformatf("%s: status %05h without done", mbist_step, status));
    if (status[0] === 1'b1 && status[19:1] !== mbist_failures)
      fail($sformatf("%s: status %05h, expected failure bits %05h", mbist_step, status, {mbist_failures, 1'b0}));
    mbist.captured(tap_capture_time, status[0]);
  endfunction

  // a run that starts here reports the planned failures
  function automatic void mbist_update(realtime t, bit value);
    if (value && !mbist.run_bit) mbist_failures = planned_failures;
    mbist.update(t, value);
  endfunction

  task automatic mbist_scan(bit run, output logic [19:0] status);
    logic [31:0] captured;
    tap_dr(20, {31'd0, run}, captured);
    status = captured[19:0];
    mbist_check(status);
    mbist_update(tap_update_time, run);
  endtask

  // Capture-DR straight to Update-DR writes the captured bit 0 back
  task automatic mbist_scan_unshifted(bit from_update);
    bit unused;
    int due;
    if (!from_update) tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_capture_time = $realtime + TCK_PERIOD;
    due = mbist.done_due(tap_capture_time);
    if (due == DONE_FREE) fail($sformatf("%s: bench timing: a scan with no shift while done is free", mbist_step));
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_update_time = $realtime;
    mbist_update(tap_update_time, due == 1);
  endtask

  // a stop, and Update-DR again four tck cycles later
  task automatic mbist_stop_restart(output logic [19:0] status);
    logic [31:0] captured;
    bit unused;
    bit out;
    captured = 0;
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    tap_capture_time = $realtime;
    for (int i = 0; i < 20; i++) begin
      tap_clock(i == 19, 0, out);
      captured[i] = out;
    end
    tap_clock(1, 0, unused);
    status = captured[19:0];
    mbist_check(status);
    tap_clock(1, 0, unused);
    mbist_update($realtime, 0);
    mbist_scan_unshifted(1);
  endtask

  // a capture that must come after a given time, or before it
  task automatic mbist_scan_after(realtime earliest, bit run, output logic [19:0] status);
    while ($realtime < earliest - 3 * TCK_PERIOD) @(negedge tck);
    mbist_scan(run, status);
    if (tap_capture_time < earliest) fail("bench timing: a memory test capture came too early");
  endtask

  task automatic mbist_scan_before(realtime latest, bit run, output logic [19:0] status);
    while ($realtime < latest - 6 * TCK_PERIOD) @(negedge tck);
    mbist_scan(run, status);
    if (tap_capture_time >= latest) fail("bench timing: a memory test capture came too late");
  endtask

  // a run from a given start, read near the end of its march and after the bound on done
  task automatic mbist_follow(string name, realtime start);
    logic [19:0] status;
    mbist_step = name;
    mbist_scan_before(start + MBIST_MARCH_CYCLES * sample_period, 1, status);
    mbist_scan_after(start + MBIST_DONE_CYCLES * sample_period + MBIST_DONE_TCK * TCK_PERIOD, 1, status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: not done %0.1f us after the start", name, (tap_capture_time - start) / 1000.0));
  endtask

  task automatic mbist_run(string name);
    logic [19:0] status;
    mbist_step = name;
    mbist_scan(1, status);
    mbist_follow(name, tap_update_time);
  endtask

  function automatic void bist_enter();
    bist_active = 1;
    mbist.clear();
    send_enable = 0;
    model.sample_reset();
    model.link_reset();
    anchor_armed = 0;
    zero_until = 32'h7FFF_FFFF;
    old_generation_until = link_cycle + BIST_GRACE_CYCLES;
    reset_cut_cycle = link_cycle;
    bist_drop_pending = 1;
    out_waiting = 0;
  endfunction

  function automatic void bist_exit();
    bist_active = 0;
    mbist.clear();
    release_edge = sample_edge;
    anchor_armed = 1;
  endfunction

  // sequencing helpers

  task automatic start_run();
    repeat (16) @(negedge clk_sample);
    $display("run %s, %0d one-bit lags, clk_sample period %0.3f ns", test_name, ONEBIT_LAGS, sample_period);
    sample_reset_request = 1;
    link_reset_request = 1;
    while (sample_reset_request != -1 || link_reset_request != -1) @(negedge clk_sample);
    tap_reset();
    wait_anchor();
  endtask

  task automatic wait_anchor();
    while (!model.running) @(negedge clk_sample);
  endtask

  task automatic wait_cycle(int number);
    while (!(model.running && model.cycle_count >= number)) @(negedge clk_sample);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk_sample);
  endtask

  task automatic wait_words(int number, int count);
    int key;
    key = cycle_key(model.generation, number);
    while (!(cycle_words.exists(key) && cycle_words[key] >= count)) @(negedge clk_link);
  endtask

  task automatic wait_done(int number);
    int key;
    key = cycle_key(model.generation, number);
    while (!cycle_outcome.exists(key)) @(negedge clk_link);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0) @(negedge clk_link);
  endtask

  // waits until a burst of this many words can be accepted away from every boundary
  task automatic wait_quiet(int words);
    forever begin
      if (model.running && send_queue.size() == 0
          && sample_edge > model.current.start_edge + model.current.offset + GUARD
          && sample_edge + 3 * words + GUARD < model.next_cycle_edge()) break;
      @(negedge clk_sample);
    end
  endtask

  function automatic void send(word_queue_t words);
    foreach (words[i]) send_queue.push_back(words[i]);
  endfunction

  function automatic void load_add(word_t address, word_t value);
    load_address.push_back(address);
    load_value.push_back(value);
  endfunction

  task automatic load_send();
    word_queue_t words;
    foreach (load_address[i]) begin
      word_queue_t packet;
      packet = write_packet(load_address[i], load_value[i]);
      foreach (packet[j]) words.push_back(packet[j]);
    end
    begin
      word_queue_t packet;
      packet = commit_packet(load_address.size());
      foreach (packet[j]) words.push_back(packet[j]);
    end
    load_address.delete();
    load_value.delete();
    wait_quiet(words.size());
    send(words);
    wait_sent();
  endtask

  function automatic word_t coefficients(int c0, int c1, int c2, int c3);
    return {8'(c3), 8'(c2), 8'(c1), 8'(c0)};
  endfunction

  // four-tap fractional delays of 1, 1.25, 1.5 and 1.75 samples, gain 64
  function automatic word_t fraction_set(int index);
    case (index % 4)
      0: return coefficients(0, 64, 0, 0);
      1: return coefficients(-3, 52, 18, -3);
      2: return coefficients(-4, 36, 36, -4);
      default: return coefficients(-3, 18, 52, -3);
    endcase
  endfunction

  function automatic word_t pattern_of(int states[WALSH_DWELLS]);
    word_t p;
    p = 0;
    for (int i = 0; i < WALSH_DWELLS; i++) p[2*i +: 2] = 2'(states[i]);
    return p;
  endfunction

  function automatic cycle_result find_cycle(int number);
    foreach (model.cycles[i]) if (model.cycles[i].number == number) return model.cycles[i];
    return null;
  endfunction

  function automatic void noise_defaults();
    stimulus_mode = MODE_NOISE;
    gain = '{0, 2, 4, 8};
    noise_amplitude = 6;
    foreach (delay[r]) delay[r] = r % 4;
  endfunction

  // link resets while an accepted commit waits for its boundary, each followed
  // at once by the next load, which must apply at the boundary after it
  task automatic link_reset_loads();
    int states[WALSH_DWELLS];
    int boundary;
    int first;
    int refused;
    cycle_result earlier;
    refused = model.refused;
    if (model.pending) fail("bench timing: a commit still waits before the link reset loads");

    load_add(ADDR_PATTERN, 32'hFFFF_FFFF);
    load_send();
    if (!model.pending) fail("the first load's commit is not waiting for its boundary");
    first = model.cycle_count + 1;
    repeat (300) @(negedge clk_link);
    set_link_reset(0);
    repeat (19) @(negedge clk_link);
    set_link_reset(1);
    send(write_packet(ADDR_COEF + 2, fraction_set(3)));
    send(write_packet(ADDR_PATTERN, 32'h0000_0000));
    send(commit_packet(2));
    boundary = model.next_cycle_edge();
    wait_sent();
    if (sample_edge < boundary) fail("the second load was taken before the first one applied");

    // a one-cycle reset once the readout has ended, less than three clk_sample
    // cycles after which a reset could still count an overrun
    wait_done(first - 1);
    repeat (20) @(negedge clk_link);
    if (!model.pending) fail("the second load's commit is not waiting for its boundary");
    set_link_reset(0);
    set_link_reset(1);
    for (int i = 0; i < WALSH_DWELLS; i++) states[i] = i % 4;
    send(write_packet(ADDR_PATTERN, pattern_of(states)));
    send(commit_packet(1));
    wait_sent();
    while (model.pending) @(negedge clk_sample);
    wait_edges(300);

    if (model.refused != refused) fail($sformatf("%0d commits refused", model.refused - refused));
    earlier = find_cycle(first - 1);
    for (int number = first; number <= first + 2; number++) begin
      cycle_result c;
      c = find_cycle(number);
      if (c == null || earlier == null) fail($sformatf("model: cycle %0d not found", number));
      else if (c.config_number != earlier.config_number + number - first + 1)
        fail($sformatf("model: cycle %0d ran under configuration %0d, expected %0d", number, c.config_number,
                       earlier.config_number + number - first + 1));
    end
  endtask

  // link resets in the last words of a readout, after the sequencer has
  // written the whole cycle, each counted as an overrun
  task automatic link_reset_tails();
    int left[2] = '{1, 75};
    int abandoned;
    int number;
    abandoned = abandon_count;
    number = 0;
    while (cycle_outcome.exists(cycle_key(model.generation, number))) number++;
    for (int i = 0; i < 2; i++) begin
      wait_words(number + i, CYCLE_WORDS - left[i]);
      set_link_reset(0);
      repeat (6) @(negedge clk_link);
      set_link_reset(1);
    end
    wait_done(number + 2);
    if (abandon_count != abandoned + 2)
      fail($sformatf("%0d readouts abandoned at link resets, expected 2", abandon_count - abandoned));
  endtask

  // runs

  task automatic test_workload();
    int delivered;
    int measured;
    noise_defaults();
    ready_percent = 90;
    start_run();

    for (int r = 0; r < RECEIVERS; r++) begin
      load_add(ADDR_COEF + r, fraction_set(r));
      load_add(ADDR_THR + r, 20 + r);
    end
    load_add(ADDR_THR_REF, 6);
    load_send();

    measured = 4;
    delivered = 0;
    for (int number = 0; number < measured; number++) begin
      wait_done(number);
      if (cycle_outcome[cycle_key(model.generation, number)] == OUTCOME_ON_TIME) delivered++;
    end
    $display("FIGURE walsh_delivered_pct %0.1f", 100.0 * delivered / measured);
  endtask

  task automatic test_virus();
    stimulus_mode = MODE_VIRUS;
    ready_percent = 100;
    start_run();

    for (int r = 0; r < RECEIVERS; r++) begin
      load_add(ADDR_COEF + r, {8'($urandom_range(254) + 1), 8'($urandom_range(254) + 1),
                               8'($urandom_range(254) + 1), 8'($urandom_range(254) + 1)});
      load_add(ADDR_THR + r, 40 + 4 * r);
    end
    load_add(ADDR_THR_REF, 16);
    load_send();

    wait_done(0);
    wait_done(1);
  endtask

  task automatic test_lags();
    cycle_result c;
    int expected_slot;
    int wrong;
    stimulus_mode = MODE_LAGS;
    ready_percent = 100;
    for (int r = 0; r < RECEIVERS; r++) delay[r] = -HALF_LAGS + (r * (ONEBIT_LAGS - 1) + 7) / 15;
    start_run();
    wait_done(0);

    // the stimulus must put each peak where the run claims
    c = find_cycle(0);
    wrong = 0;
    for (int r = 0; r < RECEIVERS; r++)
      for (int k = 0; k < 4; k++) begin
        expected_slot = k < 2 ? HALF_LAGS : HALF_LAGS + delay[r];
        if (c.peak_slot(r, k, 0, ONEBIT_LAGS) != expected_slot) wrong++;
        if (k >= 2 && c.lag_sum[r][k][expected_slot] != c.products[k]) wrong++;
        if (k < 2 && c.peak_slot(r, k, ONEBIT_LAGS, TWOBIT_LAGS) != ONEBIT_LAGS + 2) wrong++;
      end
    if (wrong > 0) fail($sformatf("model: %0d lag peaks are not where the stimulus puts them", wrong));
  endtask

  task automatic test_step();
    cycle_result c;
    int window;
    int sign;
    int wrong;
    stimulus_mode = MODE_STEP;
    step_level = '{3, 9, 16, 28};
    ready_percent = 100;
    start_run();
    wait_done(0);

    // constant levels give every one-bit lag exactly one product per sample of the window
    c = find_cycle(0);
    window = int'(DWELL_RESET) - BLANK_CYCLES - ONEBIT_LAGS;
    wrong = 0;
    for (int k = 0; k < 4; k++) begin
      if (c.products[k] != c.counts[k] * window) wrong++;
      sign = k % 2 == 0 ? 1 : -1;
      for (int r = 0; r < RECEIVERS; r++) if (!c.one_bit_all(r, k, sign * c.counts[k] * window)) wrong++;
    end
    if (wrong > 0) fail($sformatf("model: %0d product counts or one-bit sums differ from the window length", wrong));
  endtask

  task automatic test_resets();
    noise_defaults();
    ready_percent = 100;
    start_run();

    // sample-domain reset in mid-readout, a write offered throughout and after it
    wait_words(0, 300);
    set_sample_reset(0);
    send(write_packet(ADDR_THR + 0, 50));
    wait_edges(20);
    set_sample_reset(1);
    wait_anchor();
    wait_sent();
    wait_quiet(3);
    send(commit_packet(1));
    wait_sent();

    // link-domain reset in mid-readout, which drops the uncommitted writes before it, with the next
    // packet offered throughout and after it
    wait_words(0, 400);
    send(write_packet(ADDR_COEF + 5, coefficients(0, 0, 0, 64)));
    send(write_packet(ADDR_THR_REF, 1));
    wait_sent();
    repeat (40) @(negedge clk_link);
    set_link_reset(0);
    send(write_packet(ADDR_COEF + 1, coefficients(0, 0, 64, 0)));
    repeat (8) @(negedge clk_link);
    set_link_reset(1);
    wait_sent();
    wait_quiet(3);
    send(commit_packet(1));
    wait_sent();

    // test reset while results stream
    wait_words(1, 300);
    tap_reset();
    tap_check_idcode();

    // cycle 2 is the first under the load committed after the link reset
    wait_done(1);
    wait_done(2);

    // a sample reset of one link cycle in the middle of a dwell
    while (sample_edge != model.dwell_edge + int'(DWELL_RESET) / 2) @(negedge clk_sample);
    set_sample_reset(0);
    set_sample_reset(1);
    wait_anchor();
    wait_done(0);
  endtask

  task automatic test_reconfig();
    int states[WALSH_DWELLS];
    noise_defaults();
    ready_percent = 100;
    start_run();

    // nonzero offset
    load_add(ADDR_OFFSET, 200);
    load_send();

    // pattern and dwell at one boundary, with coefficients and thresholds under the offset
    wait_cycle(1);
    for (int i = 0; i < WALSH_DWELLS; i++) states[i] = i % 3;
    load_add(ADDR_PATTERN, pattern_of(states));
    load_add(ADDR_DWELL, 520);
    for (int r = 0; r < 4; r++) begin
      load_add(ADDR_COEF + r, fraction_set(r + 1));
      load_add(ADDR_THR + r, 12 + 10 * r);
    end
    load_add(ADDR_THR_REF, 3);
    load_send();

    // offset change, while a slow link keeps the previous readout going across the restart
    wait_cycle(2);
    ready_percent = 40;
    load_add(ADDR_OFFSET, 100);
    load_send();
    wait_cycle(3);
    wait_edges(1500);
    ready_percent = 100;

    wait_done(1);
    wait_done(3);
  endtask

  task automatic test_straddle();
    int before_boundary;
    int commit_accepted;
    int held_off;
    noise_defaults();
    ready_percent = 100;
    start_run();

    // sixteen writes starting shortly before the end of cycle 0, the commit after it
    wait_cycle(0);
    while (sample_edge < model.next_cycle_edge() - 60) @(negedge clk_sample);
    for (int r = 0; r < RECEIVERS; r++) send(write_packet(ADDR_COEF + r, fraction_set(r + 2)));
    send(commit_packet(RECEIVERS));

    // a second load right behind it must wait for the first to apply
    for (int r = 0; r < 4; r++) send(write_packet(ADDR_COEF + r, coefficients(0, 0, 0, 64)));
    send(write_packet(ADDR_THR + 4, 90));
    send(commit_packet(5));

    before_boundary = -1;
    commit_accepted = -1;
    held_off = -1;
    while (send_queue.size() > 0) begin
      if (before_boundary < 0 && model.cycle_count >= 1) before_boundary = words_accepted;
      if (commit_accepted < 0 && model.pending) commit_accepted = words_accepted;
      if (held_off < 0 && model.cycle_count >= 2) held_off = words_accepted - commit_accepted;
      @(negedge clk_link);
    end
    $display("straddle: %0d of %0d words of the first load were accepted before the boundary, %0d words while its commit waited",
             before_boundary, 4 * RECEIVERS + 3, held_off);
    if (held_off < 0) fail("the second load finished before the first load applied");
    if (before_boundary <= 4 || before_boundary >= 4 * RECEIVERS)
      note("the first load did not straddle the boundary");

    wait_done(1);
    wait_done(2);
    link_reset_loads();
  endtask

  task automatic test_badpkt();
    word_queue_t packet;
    noise_defaults();
    ready_percent = 100;
    start_run();
    wait_quiet(130);

    // truncated packet followed by a good one
    packet = write_packet(ADDR_THR_REF, 12);
    void'(packet.pop_back());
    void'(packet.pop_back());
    send(packet);
    send(write_packet(ADDR_THR + 0, 20));

    // corrupted header
    packet = write_packet(ADDR_THR + 1, 40);
    packet[0][7:0] = packet[0][7:0] ^ 8'h01;
    send(packet);

    // bad CRC
    packet = write_packet(ADDR_THR + 2, 44);
    packet[3] = packet[3] ^ 32'h0000_0100;
    send(packet);

    // out of range
    send(write_packet(ADDR_DWELL, 511));
    send(write_packet(ADDR_DWELL, 2049));
    send(write_packet(ADDR_THR + 3, 128));
    send(write_packet(ADDR_THR_REF, 32));
    send(write_packet(ADDR_OFFSET, 256));
    send(write_packet(32'h24, 0));

    // a load with one packet dropped is refused and its writes are lost
    send(write_packet(ADDR_COEF + 3, coefficients(0, 0, 64, 0)));
    packet = write_packet(ADDR_THR + 5, 60);
    packet[3] = ~packet[3];
    send(packet);
    for (int r = 0; r < RECEIVERS; r++) send(write_packet(ADDR_THR + r, 90 - 2 * r));
    send(commit_packet(3));

    // a good load straight behind it, on a register that the refused load wrote
    send(write_packet(ADDR_THR + 7, 24));
    send(write_packet(ADDR_THR_REF, 12));
    send(commit_packet(2));
    wait_sent();
    if (model.header_errors == 0 || model.crc_errors < 3 || model.range_errors != 6 || model.refused != 1 || !model.pending)
      fail($sformatf("model: header %0d crc %0d range %0d refused %0d pending %0d after the bad packets",
                     model.header_errors, model.crc_errors, model.range_errors, model.refused, model.pending));

    // more errors in cycle 1, while the status of cycle 0 is still to be sent
    wait_cycle(1);
    wait_quiet(14);
    packet = commit_packet(0);
    packet[0] = {packet[0][31:8], ~packet[0][7:0]};
    send(packet);
    packet = write_packet(ADDR_THR + 8, 30);
    packet[3] = packet[3] ^ 32'h8000_0000;
    send(packet);
    send(write_packet(ADDR_DWELL, 100));
    wait_sent();

    wait_done(1);
  endtask

  task automatic test_bist();
    logic [3:0] captured_ir;
    logic [31:0] captured;
    logic [31:0] second;
    logic [19:0] status;
    realtime start;
    noise_defaults();
    ready_percent = 100;
    start_run();

    // IDCODE from Test-Logic-Reset, with no instruction scan
    tap_dr(32, 0, captured);
    if (captured !== IDCODE) fail($sformatf("data register read %08h after the test reset, expected IDCODE", captured));
    tap_check_idcode();

    // BYPASS on its own code and on unlisted ones
    tap_check_bypass(4'b1111);
    tap_check_bypass(4'b0110);
    tap_check_bypass(4'b0000);

    // a data scan leaves the instruction as it was
    tap_dr(32, 32'hFFFF_FFFF, captured);
    if (captured !== 32'hFFFF_FFFE) fail($sformatf("BYPASS changed by a data scan, read %08h", captured));

    // two scans back to back
    tap_ir(4'b0001, captured_ir);
    tap_dr_twice(captured, second);
    if (captured !== IDCODE || second !== IDCODE)
      fail($sformatf("back-to-back data scans read %08h and %08h, expected IDCODE twice", captured, second));

    // IDCODE again from BYPASS through Test-Logic-Reset on tms alone
    tap_check_bypass(4'b1111);
    tap_tms_reset();
    tap_dr(32, 32'hFFFF_FFFF, captured);
    if (captured !== IDCODE) fail($sformatf("data register read %08h after five tms high, expected IDCODE", captured));

    // both pause states
    tap_ir_paused(4'b1010, captured_ir);
    if (captured_ir !== 4'b0101) fail($sformatf("instruction register captured %b through Pause-IR", captured_ir));
    tap_ir_paused(4'b0001, captured_ir);
    tap_dr_paused(32, 32'h1234_5678, captured);
    if (captured !== IDCODE) fail($sformatf("IDCODE read %08h through Pause-DR", captured));

    // memory test entered while results stream
    wait_words(0, 400);
    tap_ir(4'b1000, captured_ir);
    repeat (BIST_GRACE_CYCLES) @(negedge clk_link);
    send(write_packet(ADDR_COEF + 2, coefficients(0, 0, 0, 64)));
    send_enable = 1;
    mbist_run("first run");

    // the result stays until the next run starts
    mbist_step = "stop after the first run";
    mbist_scan(0, status);
    mbist_scan(1, status);
    if (status[0] !== 1'b1) fail($sformatf("result of the first run lost before the next start, status %05h", status));

    // a run stopped halfway never reports done, and a run after it takes the full time
    mbist_step = "run stopped halfway";
    wait_edges(MBIST_MARCH_CYCLES / 2);
    mbist_scan(0, status);
    if (status[0] !== 1'b0) fail($sformatf("stopped run: done read halfway, status %05h", status));
    wait_edges(MBIST_DONE_CYCLES);
    mbist_scan(0, status);
    if (status[0] !== 1'b0) fail($sformatf("stopped run reports done, status %05h", status));
    mbist_run("run after a stop");

    // leaving the mode restarts both domains from reset values
    tap_ir(4'b0001, captured_ir);
    tap_dr(32, 0, captured);
    if (captured !== IDCODE) fail($sformatf("IDCODE read %08h after memory test", captured));
    wait_anchor();
    wait_sent();
    wait_quiet(3);
    send(commit_packet(1));
    wait_sent();
    wait_done(0);

    // Test-Logic-Reset straight after entering the mode ends it as well
    tap_ir(4'b1000, captured_ir);
    tap_tms_reset();
    wait_anchor();

    // a second entry starts with no result
    tap_ir(4'b1000, captured_ir);
    mbist_step = "second entry";
    mbist_scan(0, status);
    if (status !== 0) fail($sformatf("memory test entered again: status %05h before any run", status));
    mbist_run("run after entering again");

    // a restart four tck cycles after a stop, the soonest the port allows, is a full run
    mbist_step = "restart four tck cycles after a stop";
    mbist_stop_restart(status);
    mbist_follow("run restarted four tck cycles after a stop", tap_update_time);

    // a scan with no shift in mid-run writes 0 back and stops the run
    mbist_step = "stop by a scan with no shift";
    mbist_scan(0, status);
    mbist_scan(1, status);
    wait_edges(MBIST_MARCH_CYCLES / 2);
    mbist_scan_unshifted(0);
    mbist_run("run started straight after a stop in mid-run");

    // a sample-domain reset starts an unfinished march again, and a run started during it, when it ends
    mbist_step = "sample reset in mid-run";
    mbist_scan(0, status);
    mbist_scan(1, status);
    wait_edges(MBIST_MARCH_CYCLES / 2);
    set_sample_reset(0);
    mbist_scan(1, status);
    set_sample_reset(1);
    mbist_follow("run started again by a sample reset", mbist.start_time);
    mbist_step = "sample reset after the end of a run";
    set_sample_reset(0);
    wait_edges(20);
    set_sample_reset(1);
    mbist_scan(1, status);
    mbist_step = "run started during a sample reset";
    set_sample_reset(0);
    mbist_scan(0, status);
    mbist_scan(1, status);
    wait_edges(MBIST_MARCH_CYCLES / 2);
    set_sample_reset(1);
    mbist_follow("run started during a sample reset", mbist.start_time);

    // a link-domain reset leaves a run going
    mbist_step = "link reset in mid-run";
    mbist_scan(0, status);
    mbist_scan(1, status);
    start = tap_update_time;
    wait_edges(MBIST_MARCH_CYCLES / 2);
    set_link_reset(0);
    repeat (8) @(negedge clk_link);
    set_link_reset(1);
    mbist_follow("run across a link reset", start);

    // results again after the resets in the mode
    tap_ir(4'b0001, captured_ir);
    wait_anchor();
    wait_done(0);

    // a test reset in mid-run ends the mode
    tap_ir(4'b1000, captured_ir);
    mbist_step = "test reset in mid-run";
    mbist_scan(1, status);
    wait_edges(MBIST_MARCH_CYCLES / 2);
    tap_reset();
    tap_dr(32, 0, captured);
    if (captured !== IDCODE) fail($sformatf("IDCODE read %08h after a test reset in mid-run", captured));
    wait_anchor();

    // leaving the mode in mid-run clears the run bit and the result
    tap_ir(4'b1000, captured_ir);
    mbist_step = "entry after a test reset";
    mbist_scan(0, status);
    mbist_scan(1, status);
    wait_edges(MBIST_MARCH_CYCLES / 2);
    tap_ir(4'b0001, captured_ir);
    wait_anchor();
    tap_ir(4'b1000, captured_ir);
    mbist_step = "entry after leaving in mid-run";
    mbist_scan(0, status);
    mbist_run("run after leaving the mode in mid-run");
    tap_ir(4'b0001, captured_ir);
    wait_anchor();
    wait_done(0);
    wait_edges(200);
  endtask

  // the function must not resume before the planned tck edge
  bit exit_watch = 0;

  always @(posedge clk_sample) if (exit_watch && fe_cycle_start === 1'b1)
    fail("fe_cycle_start before the tck edge that ends the memory test mode");

  // a stuck cell in one SRAM, from the next write on, or none for an empty target
  task automatic place_fault(string target, int address, int bit_index, bit value);
    sram_fault::target = target;
    sram_fault::address = address;
    sram_fault::bit_index = bit_index;
    sram_fault::value = value;
    sram_fault::taken = 0;
    sram_fault::serial++;
    #1.0;
    if (sram_fault::taken != (target == "" ? 0 : 1))
      fail($sformatf("the stuck cell for %s landed in %0d memories", target, sram_fault::taken));
  endtask

  // failure bit of receiver r's SRAM, the power SRAM (16) and the readout FIFO (17), with the summary bit
  function automatic logic [19:1] failure_bits(int memory);
    logic [19:1] bits;
    bits = 0;
    bits[1] = 1'b1;
    bits[memory + 2] = 1'b1;
    return bits;
  endfunction

  // the clk_sample edge at which the last engine's done reaches the MBIST register's synchronizer,
  // for a run started at Update-DR
  function automatic realtime done_edge(realtime update);
    realtime period;
    realtime second;
    int found;
    period = sample_rises[sample_rises.size() - 1] - sample_rises[sample_rises.size() - 2];
    found = 0;
    second = 0;
    foreach (sample_rises[i]) begin
      if (sample_rises[i] > update) begin
        found++;
        if (found == 2) second = sample_rises[i];
      end
    end
    if (found < 2) fail("bench timing: the clk_sample edges after the update are not known yet");
    return second + MBIST_EXACT_CYCLES * period;
  endfunction

  // done as the exact timing gives it: three rising edges of tck between the done edge and the capture
  function automatic bit done_exact(realtime done_at, realtime capture);
    int count;
    count = 0;
    foreach (tck_rises[i]) if (tck_rises[i] > done_at + 0.001 && tck_rises[i] < capture - 0.001) count++;
    return count >= 3;
  endfunction

  // A run whose done edge lies half a clk_sample cycle after a rising edge of tck (late = 0) or before
  // one (late = 1), read at the third rising edge of tck after that edge: a done one cycle early or
  // late changes the bit read.
  task automatic mbist_exact(string name, bit late);
    logic [19:0] status;
    realtime done_at;
    realtime period;
    realtime near;
    realtime shift;
    mbist_step = {"stop before ", name};
    mbist_scan(0, status);
    mbist_step = name;
    mbist_scan(1, status);
    wait_edges(4);
    done_at = done_edge(tap_update_time);
    period = sample_rises[sample_rises.size() - 1] - sample_rises[sample_rises.size() - 2];
    near = late ? done_at + period / 2.0 : done_at - period / 2.0;

    // every later rising edge of tck moves by the shift, so that one lands on near
    @(posedge tck);
    shift = near - $realtime;
    while (shift >= TCK_PERIOD) shift -= TCK_PERIOD;
    tck_delay = shift;
    while ($realtime < near - 0.001) @(posedge tck);
    if ($realtime > near + 0.001) fail($sformatf("%s: bench timing: no tck edge at %0.3f ns", name, near));

    mbist_scan_at(near + 3 * TCK_PERIOD, status);
    if (status[0] !== late) fail($sformatf("%s: done read %b at the third tck edge after the one %s the done edge",
                                           name, status[0], late ? "after" : "before"));
    if (status[0] !== done_exact(done_at, tap_capture_time)) fail($sformatf("%s: bench: exact timing disagrees", name));
    mbist_scan_after(tap_capture_time + 5 * TCK_PERIOD, 1, status);
    if (status[0] !== 1'b1) fail($sformatf("%s: not done five tck cycles later, status %05h", name, status));
  endtask

  // a data scan whose capture edge is a given rising edge of tck
  task automatic mbist_scan_at(realtime capture, output logic [19:0] status);
    while ($realtime < capture - 3 * TCK_PERIOD - 0.001) @(posedge tck);
    mbist_scan(1, status);
    if (tap_capture_time < capture - 0.001 || tap_capture_time > capture + 0.001)
      fail($sformatf("%s: bench timing: capture at %0.3f ns, planned %0.3f ns", mbist_step, tap_capture_time, capture));
  endtask

  // With tck slowed so that the clock switch and the reset release settle between its edges,
  // the mode starts and ends at fixed tck edges. idle adds rising edges in Run-Test/Idle before
  // the instruction that ends the mode.
  task automatic mbist_slow_visit(int idle);
    bit unused;
    tck_slow = TCK_SLOW_EXTRA;
    @(posedge tck);

    // MBIST, with bist_enter() at the edge that applies the resets
    tap_ir_slow(4'b1000);
    tap_clock(0, 0, unused);
    bist_enter();
    repeat (8 + idle) tap_clock(0, 0, unused);

    // IDCODE, with bist_exit() at the edge that releases them
    exit_watch = 1;
    tap_ir_slow(4'b0001);
    repeat (MODE_EXIT_EDGES) tap_clock(0, 0, unused);
    exit_watch = 0;
    bist_exit();

    // the next edge comes later than the bound on the first fe_cycle_start
    tap_clock(0, 0, unused);
    tck_slow = 0.0;
    wait_anchor();
  endtask

  // an instruction scan that ends at the rising edge of tck leaving Update-IR
  task automatic tap_ir_slow(logic [3:0] instruction);
    bit unused;
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_clock(i == 3, instruction[i], unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  // a stop, then a full run
  task automatic mbist_rerun(string name);
    logic [19:0] status;
    mbist_step = {"stop before ", name};
    mbist_scan(0, status);
    mbist_run(name);
  endtask

  task automatic test_memfault();
    logic [3:0] captured_ir;
    logic [19:0] status;
    noise_defaults();
    ready_percent = 100;
    start_run();

    // the end of the mode at exact tck edges, from either tck parity
    mbist_slow_visit(0);
    mbist_slow_visit(1);

    tap_ir(4'b1000, captured_ir);
    repeat (BIST_GRACE_CYCLES) @(negedge clk_link);
    mbist_run("run before any fault");

    // done at its exact clk_sample edge
    mbist_exact("done edge just after a tck edge", 1'b0);
    mbist_exact("done edge just before a tck edge", 1'b1);

    // receiver 9 is receiver 1 of the third partition
    place_fault("u_rxquad2.gen_receiver[1].u_sram.u_mem", 8'h5A, 17, 1'b1);
    planned_failures = failure_bits(9);
    mbist_rerun("receiver 9 SRAM bit 17 stuck at 1");

    // a stop keeps the result, and a run with the fault gone clears it
    mbist_step = "stop after the failing run";
    mbist_scan(0, status);
    mbist_scan(0, status);
    place_fault("", 0, 0, 1'b0);
    planned_failures = 0;
    mbist_run("run after receiver 9's fault is gone");

    // a stuck-at-0 cell in the first partition, which only the later elements of the march find
    place_fault("u_rxquad0.gen_receiver[2].u_sram.u_mem", 8'hE7, 0, 1'b0);
    planned_failures = failure_bits(2);
    mbist_rerun("receiver 2 SRAM bit 0 stuck at 0");

    // a run stopped in mid-march and started again reports only the power SRAM
    place_fault("u_power.u_sram.u_mem", 8'hC3, 4, 1'b0);
    planned_failures = failure_bits(16);
    mbist_step = "power SRAM fault, run stopped in mid-march";
    mbist_scan(0, status);
    mbist_scan(1, status);
    wait_edges(MBIST_MARCH_CYCLES / 2);
    mbist_scan(0, status);
    mbist_run("power SRAM bit 4 stuck at 0");

    // leaving the mode clears the result
    place_fault("", 0, 0, 1'b0);
    planned_failures = 0;
    tap_ir(4'b0001, captured_ir);
    wait_anchor();
    tap_ir(4'b1000, captured_ir);
    repeat (BIST_GRACE_CYCLES) @(negedge clk_link);
    mbist_step = "entry after the power SRAM's failure";
    mbist_scan(0, status);
    if (status !== 0) fail($sformatf("memory test entered again: status %05h before any run", status));

    // the readout FIFO, then a restart four tck cycles after a stop with the fault gone
    place_fault("u_link.u_fifo.u_sram.u_mem", 8'h01, 31, 1'b1);
    planned_failures = failure_bits(17);
    mbist_run("readout FIFO bit 31 stuck at 1");
    place_fault("", 0, 0, 1'b0);
    planned_failures = 0;
    mbist_step = "restart after the FIFO's failure";
    mbist_stop_restart(status);
    if (status !== {failure_bits(17), 1'b1}) fail($sformatf("%s: status %05h before the stop", mbist_step, status));
    mbist_follow("run restarted after the FIFO's failure", tap_update_time);

    // results again after the mode
    tap_ir(4'b0001, captured_ir);
    wait_anchor();
    wait_done(0);
  endtask

  task automatic test_backpressure();
    int states[WALSH_DWELLS];
    noise_defaults();
    ready_percent = 100;
    start_run();

    // state 3 has no dwell from cycle 1 on, so the readout after the cut substitutes zeros
    for (int i = 0; i < WALSH_DWELLS; i++) states[i] = i % 3;
    load_add(ADDR_PATTERN, pattern_of(states));
    load_send();

    // a stall across the swap abandons the readout of cycle 0
    wait_words(0, 200);
    overrun_allowed = 1;
    ready_hold_low = 1;
    while (model.swap_serial < 2) @(negedge clk_sample);
    wait_edges(300);
    ready_hold_low = 0;
    wait_done(0);
    overrun_allowed = 0;

    // random stalls that the readout of cycle 1 must absorb
    ready_percent = 75;
    ready_bursts = 1;
    wait_done(1);
    if (abandon_count != 1) fail($sformatf("%0d readouts abandoned, expected 1", abandon_count));
    if (cut_count != 1) fail($sformatf("%0d packets closed with an error trailer, expected 1", cut_count));

    ready_percent = 100;
    ready_bursts = 0;
    link_reset_tails();
  endtask

  task automatic test_longdwell();
    noise_defaults();
    ready_percent = 95;
    start_run();
    load_add(ADDR_DWELL, DWELL_MAX);
    load_send();
    wait_done(0);
    wait_done(1);
  endtask

  // main

  initial begin
    model = new();
    errors = 0;
    notes = 0;
    sample_edge = 0;
    link_cycle = 0;
    zero_until = 32'h7FFF_FFFF;
    foreach (common_noise[i]) common_noise[i] = 0;
    foreach (stim_rx[r]) stim_rx[r] = 0;
    stim_ref = 0;
    foreach (gain[k]) gain[k] = 0;
    foreach (step_level[k]) step_level[k] = 0;
    foreach (delay[r]) delay[r] = 0;
    noise_amplitude = 0;
    stimulus_mode = MODE_NOISE;
    anchor_armed = 0;
    release_edge = 0;
    aligned_from = 0;
    bist_active = 0;
    fe_failures = 0;
    aligned_failures = 0;
    aligned_bad_samples = 0;
    aligned_first_bad = 0;
    aligned_last_bad = 0;
    send_enable = 1;
    in_offered = 0;
    in_taken = 0;
    words_accepted = 0;
    sample_reset_request = -1;
    link_reset_request = -1;
    ready_percent = 100;
    ready_hold_low = 0;
    ready_bursts = 0;
    burst_left = 0;
    out_waiting = 0;
    out_waiting_data = 0;
    out_last_data = 0;
    link_release_cycle = 0;
    packet_index = 0;
    received_length = 0;
    old_generation_until = 0;
    reset_cut_cycle = 0;
    bist_drop_pending = 0;
    overrun_allowed = 0;
    abandon_count = 0;
    cut_count = 0;
    packet_failures = 0;
    packets_matched = 0;

    rst_sample_n = 1;
    rst_link_n = 1;
    trst_n = 1;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    adc_rx_data = 0;
    adc_ref_data = 0;
    link_in_data = 0;
    link_in_valid = 0;
    link_out_ready = 0;

    // The resets fall after time zero, ahead of the first clock edge, so that
    // every flop sees an edge on its asynchronous reset whatever value a
    // gate-level run gives it at the start.
    #1.0;
    trst_n = 0;
    #1.0;
    rst_sample_n = 0;
    rst_link_n = 0;

    mbist = new(sample_period, TCK_PERIOD);
    prepared = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!(test_name inside {"workload", "virus", "lags", "step", "resets", "reconfig", "straddle", "badpkt",
                            "bist", "memfault", "backpressure", "longdwell"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1;
  end

  // one block per run, because the simulator compiles each block into one function and a single
  // block holding every run took minutes to build
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "virus") begin
      test_virus();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lags") begin
      test_lags();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "step") begin
      test_step();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reconfig") begin
      test_reconfig();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "straddle") begin
      test_straddle();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "badpkt") begin
      test_badpkt();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist") begin
      test_bist();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "memfault") begin
      test_memfault();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "longdwell") begin
      test_longdwell();
      finish_run();
    end
  end

  // watchdog
  initial begin
    #1_000_000.0;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  task automatic finish_run();
    if (aligned_bad_samples > 0)
      $display("aligned_data wrong in %0d samples between %0d and %0d", aligned_bad_samples, aligned_first_bad, aligned_last_bad);
    $display("%0d sample cycles, %0d link words accepted, %0d packets matched, %0d readouts abandoned, %0d failures",
             sample_edge, words_accepted, packets_matched, abandon_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
