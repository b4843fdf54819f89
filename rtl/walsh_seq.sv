module walsh_seq
  import calcorr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] dwell_shadow,
  input  logic [11:0] dwell_active,
  input  logic [31:0] pattern_shadow,
  input  logic [31:0] pattern_active,
  input  logic [7:0]  offset_shadow,
  input  logic [7:0]  offset_active,
  input  logic [15:0] applied_commits,
  input  logic        commit_request,
  output logic        apply_front,
  output logic        apply_sample,

  output logic [1:0]  fe_state,
  output logic        fe_dwell_start,
  output logic        fe_cycle_start,

  output logic        ctl_integrate,
  output logic        ctl_dump,
  output logic [1:0]  ctl_state,
  output logic        ctl_half,
  output logic        ctl_first,
  output logic        ctl_apply,

  output logic        power_window,
  output logic        power_dump,
  output logic [1:0]  power_state,
  output logic        power_half,
  output logic        power_first,

  output logic        quiet,

  output logic        cycle_done,
  output logic [15:0] done_cycle,
  output logic [15:0] done_applied,
  output logic [11:0] done_dwell,
  output logic [19:0] done_counts,
  output logic [7:0]  done_offset,
  output logic        done_half,

  input  logic        scan_en
);

  localparam int HALF_LAGS = ONEBIT_LAGS / 2;
  localparam int WINDOW_START = BLANK_CYCLES + HALF_LAGS;

  // A commit is taken at a boundary only if it was armed APPLY_LEAD cycles
  // before it, so that readout requests stop before a restart dump.
  localparam int APPLY_LEAD = 32;

  // readout requests stay clear of the dumps at every partition
  localparam int QUIET_START = 2 * BLANK_CYCLES + ONEBIT_LAGS;
  localparam int QUIET_LEAD = 16;

  // Power controls are decoded two samples ahead, which covers their two
  // broadcast registers to the detectors.
  localparam int POWER_AHEAD = 2;

  // front end sequence
  logic        started;
  logic [11:0] fe_pos;
  logic [3:0]  fe_dwell;
  logic [29:0] fe_rest;
  logic        fe_last;
  logic        fe_dwell_end;
  logic        fe_cycle_end;
  logic        fe_cycle_next;
  logic        fe_freeze;
  logic        apply_armed;
  logic        apply_waiting;
  logic        restart_waiting;
  logic        restart_front;
  logic        restart_soon;
  logic        stop_soon;
  logic [11:0] dwell_next;
  logic [31:0] pattern_next;
  logic [7:0]  offset_next;
  logic [7:0]  countdown;

  assign fe_dwell_end = started && fe_last;
  assign fe_cycle_end = fe_dwell_end && (fe_dwell == 4'(WALSH_DWELLS - 1));
  assign fe_cycle_next = !started || fe_cycle_end;
  assign fe_freeze = started && (fe_dwell == 4'(WALSH_DWELLS - 1)) && (fe_pos + 12'(APPLY_LEAD) >= dwell_active);

  assign apply_front = fe_cycle_end && apply_armed;
  assign restart_front = apply_front && (offset_shadow != offset_active);
  assign restart_soon = fe_freeze && apply_armed && (offset_shadow != offset_active);
  assign stop_soon = restart_soon && (fe_pos + 12'(POWER_AHEAD) >= dwell_active);

  assign dwell_next = apply_front ? dwell_shadow : dwell_active;
  assign pattern_next = apply_front ? pattern_shadow : pattern_active;
  assign offset_next = apply_front ? offset_shadow : offset_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      fe_pos <= '0;
      fe_last <= 1'b0;
      fe_dwell <= '0;
      fe_rest <= '0;
      fe_state <= '0;
      fe_dwell_start <= 1'b0;
      fe_cycle_start <= 1'b0;
    end else if (fe_cycle_next) begin
      started <= 1'b1;
      fe_pos <= '0;
      fe_last <= 1'b0;
      fe_dwell <= '0;
      fe_rest <= pattern_next[31:2];
      fe_state <= pattern_next[1:0];
      fe_dwell_start <= 1'b1;
      fe_cycle_start <= 1'b1;
    end else if (fe_dwell_end) begin
      fe_pos <= '0;
      fe_last <= 1'b0;
      fe_dwell <= fe_dwell + 4'd1;
      fe_rest <= {2'b00, fe_rest[29:2]};
      fe_state <= fe_rest[1:0];
      fe_dwell_start <= 1'b1;
      fe_cycle_start <= 1'b0;
    end else begin
      fe_pos <= fe_pos + 12'd1;
      fe_last <= (fe_pos + 12'd2 == dwell_active);
      fe_dwell_start <= 1'b0;
      fe_cycle_start <= 1'b0;
    end
  end

  // commit arming and offset countdown
  logic sample_start;
  logic start_with_front;
  logic start_restart;
  logic start_swap;

  assign start_with_front = fe_cycle_next && (offset_next == 8'd0);
  assign sample_start = start_with_front || (countdown == 8'd1);
  assign apply_sample = sample_start && (apply_waiting || apply_front);
  assign start_restart = sample_start && (restart_waiting || restart_front);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_armed <= 1'b0;
      apply_waiting <= 1'b0;
      restart_waiting <= 1'b0;
    end else begin
      if (!fe_freeze) begin
        apply_armed <= commit_request && !apply_waiting;
      end

      if (sample_start) begin
        apply_waiting <= 1'b0;
        restart_waiting <= 1'b0;
      end else if (apply_front) begin
        apply_waiting <= 1'b1;
        restart_waiting <= restart_front;
      end
    end
  end

  logic countdown_load;
  logic countdown_clk;

  // Every gate is also opened by the reset, because a simulation that starts
  // with reset already low sees no reset edge.
  assign countdown_load = !rst_n || fe_cycle_next || (countdown != 8'd0);

  clock_gate u_gate_countdown (
    .clk         (clk),
    .enable      (countdown_load),
    .test_enable (scan_en),
    .clk_gated   (countdown_clk)
  );

  always_ff @(posedge countdown_clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown <= '0;
    end else if (fe_cycle_next) begin
      countdown <= offset_next;
    end else begin
      countdown <= countdown - 8'd1;
    end
  end

  // sample side sequence, one sample per cycle, off cycles behind the front end
  logic        s_started;
  logic        s_run;
  logic [11:0] s_pos;
  logic [3:0]  s_dwell;
  logic [11:0] s_len;
  logic [29:0] s_rest;
  logic [1:0]  s_state;
  logic        s_first;
  logic        s_half;
  logic [3:0]  s_seen;
  logic [3:0][4:0] s_counts;
  logic [15:0] cycle_number;
  logic [11:0] len_source;
  logic [31:0] pattern_source;
  logic [1:0]  state_source;
  logic [1:0]  state_following;
  logic        s_last;
  logic        s_dwell_end;

  assign len_source = start_with_front ? dwell_next : dwell_active;
  assign pattern_source = start_with_front ? pattern_next : pattern_active;
  assign state_source = pattern_source[1:0];
  assign state_following = s_rest[1:0];
  assign s_dwell_end = s_run && s_last;
  assign start_swap = sample_start && s_started && !start_restart;

  // The end of a dwell is decoded a cycle ahead, so that the dwell step's gate
  // enable comes from a register. Each case is compared from registers and the
  // start decision only selects one, to keep it off the adder.
  logic [11:0] s_pos_next;
  logic        last_after_start;
  logic        last_after_wrap;
  logic        last_after_step;
  logic        s_last_next;

  assign last_after_start = (start_with_front && apply_front) ? (dwell_shadow == 12'd1) : (dwell_active == 12'd1);
  assign last_after_wrap = (s_len == 12'd1);
  assign last_after_step = (s_pos + 12'd2 == s_len);

  always_comb begin
    if (sample_start) begin
      s_pos_next = '0;
      s_last_next = last_after_start;
    end else if (restart_front) begin
      s_pos_next = s_pos;
      s_last_next = s_last;
    end else if (s_dwell_end) begin
      s_pos_next = '0;
      s_last_next = last_after_wrap;
    end else if (s_run) begin
      s_pos_next = s_pos + 12'd1;
      s_last_next = last_after_step;
    end else begin
      s_pos_next = s_pos;
      s_last_next = s_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_run <= 1'b0;
      s_pos <= '0;
      s_last <= 1'b0;
    end else begin
      s_pos <= s_pos_next;
      s_last <= s_last_next;
      if (sample_start) begin
        s_run <= 1'b1;
      end else if (restart_front) begin
        s_run <= 1'b0;
      end else if (s_dwell_end && (s_dwell == 4'(WALSH_DWELLS - 1))) begin
        s_run <= 1'b0;
      end
    end
  end

  // cycle start, dwell step and completed-cycle copy
  logic start_load;
  logic number_load;
  logic step_load;
  logic done_load;
  logic start_clk;
  logic number_clk;
  logic step_clk;
  logic done_clk;

  assign start_load = !rst_n || sample_start;
  assign number_load = !rst_n || (sample_start && s_started);
  assign step_load = !rst_n || sample_start || (!restart_front && s_dwell_end && (s_dwell != 4'(WALSH_DWELLS - 1)));
  assign done_load = !rst_n || start_swap;

  clock_gate u_gate_start (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .clk_gated   (start_clk)
  );

  clock_gate u_gate_number (
    .clk         (clk),
    .enable      (number_load),
    .test_enable (scan_en),
    .clk_gated   (number_clk)
  );

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .clk_gated   (step_clk)
  );

  clock_gate u_gate_done (
    .clk         (clk),
    .enable      (done_load),
    .test_enable (scan_en),
    .clk_gated   (done_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_started <= 1'b0;
      s_len <= DWELL_RESET;
    end else begin
      s_started <= 1'b1;
      s_len <= len_source;
    end
  end

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_number <= '0;
    end else begin
      cycle_number <= cycle_number + 16'd1;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_dwell <= '0;
      s_rest <= '0;
      s_state <= '0;
      s_first <= 1'b0;
      s_seen <= '0;
      s_counts <= '0;
    end else if (sample_start) begin
      s_dwell <= '0;
      s_rest <= pattern_source[31:2];
      s_state <= state_source;
      s_first <= 1'b1;
      s_seen <= 4'b0001 << state_source;
      s_counts <= '0;
      s_counts[state_source] <= 5'd1;
    end else begin
      s_dwell <= s_dwell + 4'd1;
      s_rest <= {2'b00, s_rest[29:2]};
      s_state <= state_following;
      s_first <= !s_seen[state_following];
      s_seen[state_following] <= 1'b1;
      s_counts[state_following] <= s_counts[state_following] + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_done <= 1'b0;
    end else begin
      cycle_done <= start_swap;
    end
  end

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_half <= 1'b0;
      done_cycle <= '0;
      done_applied <= '0;
      done_dwell <= DWELL_RESET;
      done_counts <= '0;
      done_offset <= '0;
      done_half <= 1'b0;
    end else begin
      s_half <= !s_half;
      done_cycle <= cycle_number;
      done_applied <= applied_commits;
      done_dwell <= s_len;
      done_counts <= s_counts;
      done_offset <= offset_active;
      done_half <= s_half;
    end
  end

  // window decode, registered for the sample held by the input register
  logic integrate_now;
  logic power_now;
  logic quiet_now;
  logic apply_delay;

  assign integrate_now = s_run && (s_pos >= 12'(WINDOW_START)) && (s_pos + 12'(HALF_LAGS) < s_len);
  assign power_now = s_run && !stop_soon && (s_pos + 12'(POWER_AHEAD) >= 12'(BLANK_CYCLES)) && (s_pos + 12'(POWER_AHEAD) < s_len);
  assign quiet_now = s_run && !restart_soon && (s_pos >= 12'(QUIET_START)) && (s_pos + 12'(HALF_LAGS + QUIET_LEAD) < s_len);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_integrate <= 1'b0;
      ctl_dump <= 1'b0;
      ctl_state <= '0;
      ctl_half <= 1'b0;
      ctl_first <= 1'b0;
      apply_delay <= 1'b0;
      ctl_apply <= 1'b0;
      power_window <= 1'b0;
      power_dump <= 1'b0;
      power_state <= '0;
      power_half <= 1'b0;
      power_first <= 1'b0;
      quiet <= 1'b0;
    end else begin
      ctl_integrate <= integrate_now;
      ctl_dump <= ctl_integrate && !integrate_now;
      if (integrate_now) begin
        ctl_state <= s_state;
        ctl_half <= s_half;
        ctl_first <= s_first;
      end

      apply_delay <= apply_sample;
      ctl_apply <= apply_delay;

      power_window <= power_now;
      power_dump <= power_window && !power_now;
      if (power_now) begin
        power_state <= s_state;
        power_half <= s_half;
        power_first <= s_first;
      end

      quiet <= quiet_now;
    end
  end

endmodule
