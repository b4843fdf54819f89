package calcorr_model;

  import calcorr_pkg::*;

  localparam int HALF_LAGS = ONEBIT_LAGS / 2;
  localparam int SLOTS = LAG_WORDS;
  localparam int RESULT_LENGTH = 2 + 4 * SLOTS;
  localparam int POWER_LENGTH = 2 + 4 * POWER_INPUTS;
  localparam int STATUS_LENGTH = 4;
  localparam int CYCLE_PACKETS = RECEIVERS + 2;
  localparam int CYCLE_WORDS = RECEIVERS * (RESULT_LENGTH + 2) + POWER_LENGTH + 2 + STATUS_LENGTH + 2;
  localparam int HISTORY = 128;
  localparam int COEF_DELAY = 4;

  typedef logic [31:0] word_t;
  typedef word_t word_queue_t[$];

  typedef struct packed {
    logic [RECEIVERS-1:0][31:0] coef;
    logic [RECEIVERS-1:0][6:0] thr;
    logic [4:0] thr_ref;
    logic [11:0] dwell;
    logic [31:0] pattern;
    logic [7:0] offset;
  } config_t;

  typedef struct packed {
    logic commit;
    word_t address;
    word_t value;
  } item_t;

  // memory test
  localparam int MBIST_MARCH_CYCLES = 2560;
  localparam int MBIST_DONE_CYCLES = 2600;
  localparam int MBIST_DONE_TCK = 4;
  localparam int DONE_FREE = -1;

  // arithmetic

  function automatic int sat8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic int fir_output(word_t coef, int x0, int x1, int x2, int x3);
    int acc;
    acc = int'($signed(coef[7:0])) * x0 + int'($signed(coef[15:8])) * x1
        + int'($signed(coef[23:16])) * x2 + int'($signed(coef[31:24])) * x3;
    return sat8((acc + 8) >>> 4);
  endfunction

  function automatic int sign_of(int value);
    return value >= 0 ? 1 : -1;
  endfunction

  function automatic int two_bit(int value, int threshold);
    int magnitude;
    magnitude = value < 0 ? -value : value;
    return magnitude > threshold ? 3 * sign_of(value) : sign_of(value);
  endfunction

  // framing

  function automatic word_t crc32_step(word_t crc, word_t word);
    word_t c;
    logic feedback;
    c = crc;
    for (int i = 31; i >= 0; i--) begin
      feedback = c[31] ^ word[i];
      c = {c[30:0], 1'b0};
      if (feedback) c = c ^ 32'h04C1_1DB7;
    end
    return c;
  endfunction

  function automatic word_t crc32_byte(word_t crc, logic [7:0] data);
    word_t c;
    logic feedback;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = c[31] ^ data[i];
      c = {c[30:0], 1'b0};
      if (feedback) c = c ^ 32'h04C1_1DB7;
    end
    return c;
  endfunction

  function automatic word_t crc32_words(word_queue_t words, int count);
    word_t c;
    c = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) c = crc32_step(c, words[i]);
    return c;
  endfunction

  function automatic word_t header_word(logic [3:0] kind, int length);
    word_t w;
    w[31:24] = SYNC;
    w[23:20] = kind;
    w[19:8] = length[11:0];
    w[7:0] = w[31:24] ^ w[23:16] ^ w[15:8];
    return w;
  endfunction

  function automatic bit header_framed(word_t w);
    return w[31:24] == SYNC && w[7:0] == (w[31:24] ^ w[23:16] ^ w[15:8]);
  endfunction

  function automatic bit host_header_valid(word_t w);
    if (!header_framed(w)) return 0;
    if (w[23:20] == TYPE_WRITE) return w[19:8] == 2;
    if (w[23:20] == TYPE_COMMIT) return w[19:8] == 1;
    return 0;
  endfunction

  function automatic word_queue_t seal(word_queue_t words);
    word_queue_t sealed;
    sealed = words;
    sealed.push_back(crc32_words(words, words.size()));
    return sealed;
  endfunction

  function automatic word_queue_t write_packet(word_t address, word_t value);
    word_queue_t words;
    words.push_back(header_word(TYPE_WRITE, 2));
    words.push_back(address);
    words.push_back(value);
    return seal(words);
  endfunction

  function automatic word_queue_t commit_packet(int count);
    word_queue_t words;
    words.push_back(header_word(TYPE_COMMIT, 1));
    words.push_back({24'd0, count[7:0]});
    return seal(words);
  endfunction

  // registers

  function automatic config_t reset_config();
    config_t c;
    for (int r = 0; r < RECEIVERS; r++) begin
      c.coef[r] = COEF_RESET;
      c.thr[r] = THR_RESET;
    end
    c.thr_ref = THR_REF_RESET;
    c.dwell = DWELL_RESET;
    c.pattern = PATTERN_RESET;
    c.offset = OFFSET_RESET;
    return c;
  endfunction

  function automatic bit write_in_range(word_t address, word_t value);
    if (address < 32'h10) return 1;
    if (address < 32'h20) return value <= 127;
    if (address == 32'h20) return value <= 31;
    if (address == 32'h21) return value >= DWELL_MIN && value <= DWELL_MAX;
    if (address == 32'h22) return 1;
    if (address == 32'h23) return value <= 255;
    return 0;
  endfunction

  function automatic config_t apply_write(config_t c, word_t address, word_t value);
    config_t n;
    n = c;
    if (address < 32'h10) n.coef[address[3:0]] = value;
    else if (address < 32'h20) n.thr[address[3:0]] = value[6:0];
    else if (address == 32'h20) n.thr_ref = value[4:0];
    else if (address == 32'h21) n.dwell = value[11:0];
    else if (address == 32'h22) n.pattern = value;
    else if (address == 32'h23) n.offset = value[7:0];
    return n;
  endfunction

  class epoch;
    int first;
    config_t values;
    function new(int first, config_t values);
      this.first = first;
      this.values = values;
    endfunction
  endclass

  class cycle_result;
    int generation;
    int number;
    int config_number;
    int dwell;
    logic [31:0] pattern;
    int offset;
    int counts[4];
    int lag_sum[RECEIVERS][4][SLOTS];
    int power_sum[4][POWER_INPUTS];
    int products[4];
    bit optional;
    bit discarded;
    bit complete;
    bit swapped;
    int start_edge;
    int swap_edge;
    int swap_serial;
    int header_errors;
    int crc_errors;
    int range_errors;
    int refused;
    int applied;
    bit frozen;
    bit frozen_flag;
    int frozen_overruns;

    function new(int generation, int number, int config_number, config_t values, int start_edge);
      this.generation = generation;
      this.number = number;
      this.config_number = config_number;
      this.dwell = int'(values.dwell);
      this.pattern = values.pattern;
      this.offset = int'(values.offset);
      this.start_edge = start_edge;
      this.swap_edge = -1;
      foreach (counts[k]) counts[k] = 0;
      foreach (products[k]) products[k] = 0;
      for (int i = 0; i < WALSH_DWELLS; i++) counts[values.pattern[2*i +: 2]]++;
      foreach (lag_sum[r, k, j]) lag_sum[r][k][j] = 0;
      foreach (power_sum[k, i]) power_sum[k][i] = 0;
    endfunction

    function int peak_slot(int r, int k, int first, int count);
      int best;
      best = first;
      for (int j = first + 1; j < first + count; j++) if (lag_sum[r][k][j] > lag_sum[r][k][best]) best = j;
      return best;
    endfunction

    function bit one_bit_all(int r, int k, int value);
      for (int j = 0; j < ONEBIT_LAGS; j++) if (lag_sum[r][k][j] != value) return 0;
      return 1;
    endfunction

    function word_t meta0(int source, bit overrun);
      return {number[15:0], config_number[7:0], overrun, 2'b00, source[4:0]};
    endfunction

    function word_t meta1();
      return {dwell[11:0], counts[3][4:0], counts[2][4:0], counts[1][4:0], counts[0][4:0]};
    endfunction

    // packet 0 to 15 are the receivers, 16 the power sums, 17 the status
    function word_queue_t packet(int index, bit overrun, int overruns);
      word_queue_t words;
      if (index < RECEIVERS) begin
        words.push_back(header_word(TYPE_RESULT, RESULT_LENGTH));
        words.push_back(meta0(index, overrun));
        words.push_back(meta1());
        for (int k = 0; k < 4; k++)
          for (int j = 0; j < SLOTS; j++) words.push_back(lag_sum[index][k][j]);
      end else if (index == RECEIVERS) begin
        words.push_back(header_word(TYPE_RESULT, POWER_LENGTH));
        words.push_back(meta0(RECEIVERS, overrun));
        words.push_back(meta1());
        for (int k = 0; k < 4; k++)
          for (int i = 0; i < POWER_INPUTS; i++) words.push_back(power_sum[k][i]);
      end else begin
        words.push_back(header_word(TYPE_STATUS, STATUS_LENGTH));
        words.push_back({crc_errors[15:0], header_errors[15:0]});
        words.push_back({range_errors[15:0], refused[15:0]});
        words.push_back({overruns[15:0], applied[15:0]});
        words.push_back({number[15:0], config_number[7:0], offset[7:0]});
      end
      return seal(words);
    endfunction
  endclass

  class dwell_record;
    cycle_result cycle;
    int index;
    int state;
    int boundary;
    int first;
    int last;
  endclass

  class reference_model;

    // samples as captured, indexed by capture edge
    int rx_history[HISTORY][RECEIVERS];
    int ref_history[HISTORY];
    int newest_sample;

    // configuration
    config_t active;
    config_t shadow;
    config_t pending_config;
    bit pending;
    epoch epochs[$];
    int write_count;
    item_t held[$];

    // sequencer
    bit running;
    int generation;
    int boundary_next;
    int dwell_index;
    int dwell_edge;
    int state_now;
    bit dwell_start_now;
    bit cycle_start_now;
    int cycle_count;
    cycle_result current;
    cycle_result cycles[$];
    cycle_result completed[$];
    dwell_record dwells[$];
    int config_number;
    int applied;
    int refused;
    int swap_serial;
    int swap_edge_of[int];
    int abandon_edges[$];

    // link side
    int header_errors;
    int crc_errors;
    int range_errors;
    bit in_body;
    word_queue_t packet_words;
    int packet_length;

    function new();
      generation = 0;
      swap_serial = 0;
      header_errors = 0;
      crc_errors = 0;
      range_errors = 0;
      in_body = 0;
      foreach (rx_history[i, r]) rx_history[i][r] = 0;
      foreach (ref_history[i]) ref_history[i] = 0;
      newest_sample = 0;
      sample_reset();
    endfunction

    // resets

    function void sample_reset();
      foreach (cycles[i]) begin
        if (!cycles[i].swapped || cycles[i].frozen) continue;
        cycles[i].frozen_flag = overrun_flag(cycles[i]);
        cycles[i].frozen_overruns = overruns_at(cycles[i].swap_edge);
        cycles[i].frozen = 1;
      end
      generation++;
      active = reset_config();
      shadow = active;
      pending = 0;
      held.delete();
      write_count = 0;
      epochs.delete();
      begin
        epoch first_epoch;
        first_epoch = new(-1000000, active);
        epochs.push_back(first_epoch);
      end
      running = 0;
      dwell_start_now = 0;
      cycle_start_now = 0;
      cycle_count = 0;
      current = null;
      cycles.delete();
      dwells.delete();
      config_number = 0;
      applied = 0;
      refused = 0;
      abandon_edges.delete();
      in_body = 0;
      packet_words.delete();
    endfunction

    function void link_reset();
      in_body = 0;
      packet_words.delete();
      header_errors = 0;
      crc_errors = 0;
      range_errors = 0;
      write_count = 0;
      held.delete();
      if (!pending) shadow = active;
    endfunction

    // sample history

    function void push_sample(int n, int rx[RECEIVERS], int reference);
      for (int r = 0; r < RECEIVERS; r++) rx_history[n % HISTORY][r] = rx[r];
      ref_history[n % HISTORY] = reference;
      newest_sample = n;
    endfunction

    function int rx_sample(int r, int n);
      if (n < 0) return 0;
      return rx_history[n % HISTORY][r];
    endfunction

    function int ref_sample(int n);
      if (n < 0) return 0;
      return ref_history[n % HISTORY];
    endfunction

    function config_t values_for(int n);
      for (int i = epochs.size() - 1; i >= 0; i--)
        if (epochs[i].first <= n) return epochs[i].values;
      return epochs[0].values;
    endfunction

    // a new coefficient set is first used four samples after the others
    function int aligned(int r, int n);
      config_t v;
      v = values_for(n - COEF_DELAY);
      return fir_output(v.coef[r], rx_sample(r, n), rx_sample(r, n - 1), rx_sample(r, n - 2), rx_sample(r, n - 3));
    endfunction

    // the same output under the coefficients that were active before, for diagnosis
    function int aligned_before(int r, int n);
      config_t v;
      v = epochs[0].values;
      for (int i = epochs.size() - 1; i > 0; i--)
        if (epochs[i].first <= n - COEF_DELAY) begin
          v = epochs[i - 1].values;
          break;
        end
      return fir_output(v.coef[r], rx_sample(r, n), rx_sample(r, n - 1), rx_sample(r, n - 2), rx_sample(r, n - 3));
    endfunction

    // sequencer

    function void start(int e);
      running = 1;
      cycle_count = 0;
      begin_cycle(e);
    endfunction

    function void begin_cycle(int e);
      cycle_result previous;
      epoch applied_epoch;
      bit restart;
      previous = current;
      restart = 0;
      if (pending) begin
        restart = pending_config.offset != active.offset;
        active = pending_config;
        pending = 0;
        config_number = (config_number + 1) % 256;
        applied++;
        applied_epoch = new(e + int'(active.offset), active);
        epochs.push_back(applied_epoch);
        while (epochs.size() > 2 && epochs[1].first < newest_sample - HISTORY / 2) void'(epochs.pop_front());
        // from an offset of zero the previous cycle has taken its last sample at this edge, and whether it
        // still counts as being integrated is open, so it may be read out or discarded
        if (restart && previous != null) begin
          if (previous.offset > 0) previous.discarded = 1;
          else previous.optional = 1;
        end
      end
      if (previous != null) cycle_count++;
      current = new(generation, cycle_count, config_number, active, e);
      // the status words of a cycle count the loads applied up to its own configuration
      current.applied = applied;
      cycles.push_back(current);
      begin_dwell(e, 0);
      release_held();
    endfunction

    function void begin_dwell(int e, int index);
      dwell_record d;
      d = new();
      d.cycle = current;
      d.index = index;
      d.state = int'(current.pattern[2*index +: 2]);
      d.boundary = e;
      d.first = e + current.offset;
      d.last = e + current.dwell + current.offset - 1;
      dwells.push_back(d);
      while (dwells.size() > 4 && dwells[0].last < newest_sample - HISTORY) void'(dwells.pop_front());
      dwell_index = index;
      dwell_edge = e;
      state_now = d.state;
      dwell_start_now = 1;
      cycle_start_now = index == 0;
      boundary_next = e + current.dwell;
      if (index == WALSH_DWELLS - 1) current.swap_edge = d.last + 1;
    endfunction

    // called once for every clk_sample edge after start, in order
    function void advance(int e);
      dwell_start_now = 0;
      cycle_start_now = 0;
      if (!running) return;
      if (e == boundary_next) begin
        if (dwell_index == WALSH_DWELLS - 1) begin_cycle(e);
        else begin_dwell(e, dwell_index + 1);
      end
      foreach (cycles[i])
        if (!cycles[i].swapped && !cycles[i].discarded && cycles[i].swap_edge == e) swap(cycles[i], e);
    endfunction

    function void swap(cycle_result c, int e);
      c.swapped = 1;
      swap_serial++;
      c.swap_serial = swap_serial;
      swap_edge_of[swap_serial] = e;
      c.header_errors = header_errors;
      c.crc_errors = crc_errors;
      c.range_errors = range_errors;
      c.refused = refused;
    endfunction

    function int next_cycle_edge();
      return dwell_edge + (WALSH_DWELLS - dwell_index) * current.dwell;
    endfunction

    // switching state and position in its dwell for a sample, as a front end
    // whose latency equals the offset would produce it; -1 before the start
    function void sample_view(int n, output int state, output int position);
      int next_first;
      int next_state;
      state = -1;
      position = -1;
      if (!running) return;
      if (dwell_index == WALSH_DWELLS - 1) begin
        next_first = boundary_next + int'(pending ? pending_config.offset : active.offset);
        next_state = int'(pending ? pending_config.pattern[1:0] : active.pattern[1:0]);
      end else begin
        next_first = boundary_next + current.offset;
        next_state = int'(current.pattern[2*(dwell_index+1) +: 2]);
      end
      if (n >= next_first) begin
        state = next_state;
        position = n - next_first;
        return;
      end
      for (int i = dwells.size() - 1; i >= 0; i--)
        if (dwells[i].first <= n) begin
          if (n <= dwells[i].last) begin
            state = dwells[i].state;
            position = n - dwells[i].first;
          end
          return;
        end
    endfunction

    // integration of one sample; needs reference samples up to n + HALF_LAGS
    function void integrate(int n);
      dwell_record d;
      cycle_result c;
      config_t v;
      int position;
      int state;
      int x;
      int y;
      int s;
      int q;
      int ref_sign[ONEBIT_LAGS];
      int ref_two[TWOBIT_LAGS];
      if (!running) return;
      d = null;
      for (int i = dwells.size() - 1; i >= 0; i--)
        if (dwells[i].first <= n) begin
          d = dwells[i];
          break;
        end
      if (d == null || n > d.last) return;
      c = d.cycle;
      if (c.discarded || c.generation != generation) return;
      position = n - d.first;
      state = d.state;

      // power window
      if (position >= BLANK_CYCLES) begin
        for (int r = 0; r < RECEIVERS; r++) begin
          x = rx_sample(r, n);
          c.power_sum[state][r] += x * x;
        end
        x = ref_sample(n);
        c.power_sum[state][RECEIVERS] += x * x;
      end

      // correlation window
      if (position >= BLANK_CYCLES + HALF_LAGS && n <= d.last - HALF_LAGS) begin
        c.products[state]++;
        for (int j = 0; j < ONEBIT_LAGS; j++) ref_sign[j] = sign_of(ref_sample(n - j + HALF_LAGS));
        for (int j = 0; j < TWOBIT_LAGS; j++) begin
          v = values_for(n - j + 2);
          ref_two[j] = two_bit(ref_sample(n - j + 2), int'(v.thr_ref));
        end
        v = values_for(n);
        for (int r = 0; r < RECEIVERS; r++) begin
          y = aligned(r, n);
          s = sign_of(y);
          q = two_bit(y, int'(v.thr[r]));
          for (int j = 0; j < ONEBIT_LAGS; j++) c.lag_sum[r][state][j] += s * ref_sign[j];
          for (int j = 0; j < TWOBIT_LAGS; j++) c.lag_sum[r][state][ONEBIT_LAGS + j] += q * ref_two[j];
        end
      end

      if (d.index == WALSH_DWELLS - 1 && n == d.last) begin
        c.complete = 1;
        completed.push_back(c);
      end
    endfunction

    // overruns counted up to and including an edge
    function int overruns_at(int e);
      int count;
      count = 0;
      foreach (abandon_edges[i]) if (abandon_edges[i] <= e) count++;
      return count;
    endfunction

    function bit overrun_flag(cycle_result c);
      int previous_edge;
      previous_edge = -1000000;
      foreach (cycles[i]) begin
        if (cycles[i] == c) break;
        if (cycles[i].swapped && !cycles[i].discarded) previous_edge = cycles[i].swap_edge;
      end
      return overruns_at(c.swap_edge) != overruns_at(previous_edge);
    endfunction

    function word_queue_t expected_packet(cycle_result c, int index);
      if (c.frozen) return c.packet(index, c.frozen_flag, c.frozen_overruns);
      return c.packet(index, overrun_flag(c), overruns_at(c.swap_edge));
    endfunction

    // link input, one accepted word at a time
    function void link_word(word_t w);
      word_t crc;
      if (!in_body) begin
        if (host_header_valid(w)) begin
          in_body = 1;
          packet_words.delete();
          packet_words.push_back(w);
          packet_length = int'(w[19:8]);
        end else begin
          header_errors++;
        end
        return;
      end
      packet_words.push_back(w);
      if (packet_words.size() < packet_length + 2) return;
      in_body = 0;
      crc = crc32_words(packet_words, packet_length + 1);
      if (crc != w) begin
        crc_errors++;
      end else if (packet_words[0][23:20] == TYPE_WRITE) begin
        if (!write_in_range(packet_words[1], packet_words[2])) range_errors++;
        else dispatch('{commit: 1'b0, address: packet_words[1], value: packet_words[2]});
      end else begin
        if (packet_words[1][31:8] != 0) range_errors++;
        else dispatch('{commit: 1'b1, address: 32'd0, value: packet_words[1]});
      end
    endfunction

    function void dispatch(item_t item);
      if (pending) held.push_back(item);
      else execute(item);
    endfunction

    function void execute(item_t item);
      if (!item.commit) begin
        shadow = apply_write(shadow, item.address, item.value);
        write_count++;
        return;
      end
      if (item.value[7:0] == write_count[7:0]) begin
        pending = 1;
        pending_config = shadow;
      end else begin
        refused++;
        shadow = active;
      end
      write_count = 0;
    endfunction

    function void release_held();
      while (!pending && held.size() > 0) execute(held.pop_front());
    endfunction

    function bit holding();
      return pending && held.size() > 0;
    endfunction

  endclass

  // MBIST data register as the test access port shows it. Between the two bounds
  // on done the captured value is free, and a run stopped or reset there leaves it
  // free until the next start.
  class mbist_register;
    real sample_period;
    real tck_period;
    bit run_bit;
    bit started;
    bit stopped;
    bit finished;
    bit unsure;
    bit in_reset;
    bit resetting;
    realtime start_time;

    function new(real sample_period, real tck_period);
      this.sample_period = sample_period;
      this.tck_period = tck_period;
      resetting = 0;
      clear();
    endfunction

    // entering or leaving the mode
    function void clear();
      run_bit = 0;
      started = 0;
      stopped = 0;
      finished = 0;
      unsure = 0;
      in_reset = 0;
    endfunction

    function int done_due(realtime t);
      realtime elapsed;
      if (finished) return 1;
      if (unsure) return DONE_FREE;
      if (!started || stopped || in_reset) return 0;
      elapsed = t - start_time;
      if (elapsed < MBIST_MARCH_CYCLES * sample_period) return 0;
      if (elapsed >= MBIST_DONE_CYCLES * sample_period + MBIST_DONE_TCK * tck_period) return 1;
      return DONE_FREE;
    endfunction

    // a done read inside the free window settles that the run has finished
    function void captured(realtime t, bit done);
      if (done && started && !stopped && !in_reset && done_due(t) == DONE_FREE) finished = 1;
    endfunction

    // bit 0 written at Update-DR
    function void update(realtime t, bit value);
      int due;
      due = done_due(t);
      if (value && !run_bit) begin
        started = 1;
        stopped = 0;
        finished = 0;
        unsure = 0;
        in_reset = resetting;
        start_time = t;
      end else if (!value && run_bit && started && !stopped) begin
        if (due == 1) finished = 1;
        if (due == DONE_FREE) unsure = 1;
        stopped = 1;
      end
      run_bit = value;
    endfunction

    // A sample-domain reset keeps a finished run's result and starts an
    // unfinished march again when it ends.
    function void sample_reset_asserted(realtime t);
      int due;
      resetting = 1;
      if (!started || stopped || finished || unsure) return;
      due = done_due(t);
      if (due == 1) finished = 1;
      else if (due == DONE_FREE) unsure = 1;
      else in_reset = 1;
    endfunction

    function void sample_reset_released(realtime t);
      resetting = 0;
      if (!in_reset) return;
      in_reset = 0;
      start_time = t;
    endfunction

  endclass

  // bist_done at a partition's pins (Interface, Partition march pins)
  // A start or a stop is the edge at which bist_run is first sampled at its new
  // value. For MBIST_STOP_CYCLES edges after a stop the pins still show the run
  // that the stop ended. A start less than MBIST_START_DELAY cycles after a stop
  // can be taken as late as MBIST_START_DELAY cycles after the stop, and the
  // bounds on done still count from the start itself.
  localparam int MBIST_STOP_CYCLES = 2;
  localparam int MBIST_START_DELAY = 8;
  localparam int NO_EDGE = -1000000;

  class march_pins;
    bit run_bit;
    int start_edge;
    int stop_edge;
    int stopped_start;

    function new();
      run_bit = 0;
      start_edge = NO_EDGE;
      stop_edge = NO_EDGE;
      stopped_start = NO_EDGE;
    endfunction

    // bist_run as sampled at edge e, edge after edge
    function void sample(int e, bit value);
      if (value && !run_bit) start_edge = e;
      if (!value && run_bit) begin
        stop_edge = e;
        stopped_start = start_edge;
      end
      run_bit = value;
    endfunction

    // bist_done of a run that has run without a stop from edge s
    static function int run_done(int s, int e);
      if (s == NO_EDGE || e - s < MBIST_MARCH_CYCLES) return 0;
      if (e - s >= MBIST_DONE_CYCLES) return 1;
      return DONE_FREE;
    endfunction

    // bist_done after edge e: 0, 1 or DONE_FREE
    function int done_due(int e);
      if (e < stop_edge + MBIST_STOP_CYCLES) return run_done(stopped_start, e);
      if (run_bit) return run_done(start_edge, e);
      return 0;
    endfunction

    // the earliest and latest edges at which bist_done may rise for the last start
    function int earliest_done();
      return start_edge + MBIST_MARCH_CYCLES;
    endfunction

    function int latest_done();
      return start_edge + MBIST_DONE_CYCLES;
    endfunction

    // the latest edge at which the last start is taken
    function int latest_taken();
      if (stop_edge < start_edge && stop_edge + MBIST_START_DELAY > start_edge) return stop_edge + MBIST_START_DELAY;
      return start_edge;
    endfunction
  endclass

endpackage
