module mbist_ctrl (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        mbist_selected,
  input  logic        mbist_update,
  input  logic        mbist_run_bit,
  output logic [19:0] mbist_capture,
  output logic        hold_reset,
  output logic        clock_select,
  input  logic        link_selected,
  input  logic        sample_selected,
  input  logic        clk_sample,
  input  logic        rst_bist_n,
  output logic        bist_mode,
  output logic        bist_run,
  input  logic [4:0]  bist_done,
  input  logic [17:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    SWITCH,
    ACTIVE,
    RESTORE
  } mode_state_t;

  mode_state_t state;
  logic        active;
  logic        run;
  logic        start;
  logic        link_on;
  logic        sample_on;
  logic [4:0]  done_at_tck;
  logic        all_done;
  logic        armed;
  logic        result_valid;
  logic [17:0] fail_hold;

  // clock mux status
  sync_bit u_link_on (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (link_selected),
    .q     (link_on)
  );

  sync_bit u_sample_on (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (sample_selected),
    .q     (sample_on)
  );

  // mode sequence
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= IDLE;
      hold_reset <= 1'b0;
      clock_select <= 1'b0;
      active <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_selected) begin
            state <= HOLD;
            hold_reset <= 1'b1;
          end
        end
        HOLD: begin
          state <= SWITCH;
          clock_select <= 1'b1;
        end
        SWITCH: begin
          if (sample_on && !link_on) begin
            if (mbist_selected) begin
              state <= ACTIVE;
              active <= 1'b1;
            end else begin
              state <= RESTORE;
              clock_select <= 1'b0;
            end
          end
        end
        ACTIVE: begin
          if (!mbist_selected) begin
            state <= RESTORE;
            active <= 1'b0;
            clock_select <= 1'b0;
          end
        end
        RESTORE: begin
          if (link_on && !sample_on) begin
            state <= IDLE;
            hold_reset <= 1'b0;
          end
        end
        default: begin
          state <= RESTORE;
          active <= 1'b0;
          clock_select <= 1'b0;
        end
      endcase
    end
  end

  // run bit
  assign start = mbist_update && mbist_run_bit && !run;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run <= 1'b0;
    end else if (!active) begin
      run <= 1'b0;
    end else if (mbist_update) begin
      run <= mbist_run_bit;
    end
  end

  // controls into the sample domain
  sync_bit u_bist_mode (
    .clk   (clk_sample),
    .rst_n (rst_bist_n),
    .d     (active),
    .q     (bist_mode)
  );

  sync_bit u_bist_run (
    .clk   (clk_sample),
    .rst_n (rst_bist_n),
    .d     (run),
    .q     (bist_run)
  );

  // results back to tck
  for (genvar engine = 0; engine < 5; engine++) begin : g_done
    sync_bit u_done (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (bist_done[engine]),
      .q     (done_at_tck[engine])
    );
  end

  assign all_done = &done_at_tck;

  // Done is taken only after it has been seen low since the start, so that a
  // capture soon after an update never shows the previous run. The failure bits are
  // stable while done is high and are taken once under it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      armed <= 1'b0;
      result_valid <= 1'b0;
      fail_hold <= '0;
    end else if (!active || start) begin
      armed <= 1'b0;
      result_valid <= 1'b0;
      fail_hold <= '0;
    end else begin
      if (!all_done) begin
        armed <= 1'b1;
      end
      if (armed && all_done && !result_valid) begin
        result_valid <= 1'b1;
        fail_hold <= bist_fail;
      end
    end
  end

  assign mbist_capture = {fail_hold, |fail_hold, result_valid};

endmodule
