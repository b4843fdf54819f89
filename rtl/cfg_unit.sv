module cfg_unit
  import calcorr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_reset,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic        cfg_commit,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  input  logic        apply_front,
  input  logic        apply_sample,
  output logic        commit_request,
  output logic        revert,

  output logic [4:0]  thr_ref_active,
  output logic [11:0] dwell_shadow,
  output logic [11:0] dwell_active,
  output logic [31:0] pattern_shadow,
  output logic [31:0] pattern_active,
  output logic [7:0]  offset_shadow,
  output logic [7:0]  offset_active,

  output logic [PARTITIONS-1:0]       part_we,
  output logic [PARTITIONS-1:0][7:0]  part_addr,
  output logic [PARTITIONS-1:0][31:0] part_data,

  output logic [15:0] applied_commits,
  output logic [15:0] refused_commits,

  input  logic        scan_en
);

  // cycles for a write to pass the broadcast chain and land in every partition
  localparam int SETTLE_CYCLES = PARTITIONS + 4;

  // Hold the commit acknowledge until the apply or revert has reached every
  // partition, because the next load's writes must arrive after it.
  localparam int HOLD_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    REQUEST,
    HOLD,
    ACK
  } phase_t;

  phase_t     phase;
  logic [3:0] settle;
  logic [3:0] timer;
  logic [7:0] load_count;
  logic [7:0] expected;
  logic       write_move;
  logic       decide;
  logic       count_match;
  logic [4:0] thr_ref_shadow;
  logic       link_reset_seen;
  logic       link_reset_start;

  assign cfg_ready = ((phase == IDLE) && !cfg_commit) || ((phase == ACK) && cfg_commit);
  assign write_move = cfg_valid && cfg_ready && !cfg_commit;
  assign decide = (phase == SETTLE) && (settle == 4'd0);
  assign count_match = (expected == load_count);
  assign commit_request = (phase == REQUEST);
  assign link_reset_start = link_reset && !link_reset_seen;

  // load sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      settle <= '0;
      timer <= '0;
      revert <= 1'b0;
      link_reset_seen <= 1'b0;
    end else begin
      revert <= 1'b0;
      link_reset_seen <= link_reset;

      if (write_move) begin
        settle <= 4'(SETTLE_CYCLES);
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end

      case (phase)
        IDLE: begin
          // a load cut by a link reset must not reach a later commit
          if (link_reset_start) begin
            revert <= 1'b1;
          end
          if (cfg_valid && cfg_commit) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          if (decide && count_match) begin
            phase <= REQUEST;
          end else if (decide) begin
            revert <= 1'b1;
            timer <= 4'(HOLD_CYCLES);
            phase <= HOLD;
          end
        end
        REQUEST: begin
          if (apply_sample) begin
            timer <= 4'(HOLD_CYCLES);
            phase <= HOLD;
          end
        end
        HOLD: begin
          if (timer == 4'd0) begin
            phase <= ACK;
          end else begin
            timer <= timer - 4'd1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // counters and the expected count
  logic count_load;
  logic expected_load;
  logic refused_load;
  logic applied_load;
  logic count_clk;
  logic expected_clk;
  logic refused_clk;
  logic applied_clk;

  // Every gate is also opened by the reset, because a simulation that starts
  // with reset already low sees no reset edge.
  assign count_load = !rst_n || link_reset || decide || write_move;
  assign expected_load = !rst_n || ((phase == IDLE) && cfg_valid && cfg_commit);
  assign refused_load = !rst_n || (decide && !count_match);
  assign applied_load = !rst_n || apply_sample;

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .clk_gated   (count_clk)
  );

  clock_gate u_gate_expected (
    .clk         (clk),
    .enable      (expected_load),
    .test_enable (scan_en),
    .clk_gated   (expected_clk)
  );

  clock_gate u_gate_refused (
    .clk         (clk),
    .enable      (refused_load),
    .test_enable (scan_en),
    .clk_gated   (refused_clk)
  );

  clock_gate u_gate_applied (
    .clk         (clk),
    .enable      (applied_load),
    .test_enable (scan_en),
    .clk_gated   (applied_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
    end else if (link_reset || decide) begin
      load_count <= '0;
    end else begin
      load_count <= load_count + 8'd1;
    end
  end

  always_ff @(posedge expected_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
    end else begin
      expected <= cfg_data[7:0];
    end
  end

  always_ff @(posedge refused_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_commits <= '0;
    end else begin
      refused_commits <= refused_commits + 16'd1;
    end
  end

  // the sample-side threshold moves with the applied count
  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_commits <= '0;
      thr_ref_active <= THR_REF_RESET;
    end else begin
      applied_commits <= applied_commits + 16'd1;
      thr_ref_active <= thr_ref_shadow;
    end
  end

  // shadow registers, written by address or restored by a revert
  logic thr_ref_load;
  logic dwell_load;
  logic pattern_load;
  logic offset_load;
  logic active_load;
  logic thr_ref_clk;
  logic dwell_clk;
  logic pattern_clk;
  logic offset_clk;
  logic active_clk;

  assign thr_ref_load = !rst_n || revert || (write_move && (cfg_addr == ADDR_THR_REF));
  assign dwell_load = !rst_n || revert || (write_move && (cfg_addr == ADDR_DWELL));
  assign pattern_load = !rst_n || revert || (write_move && (cfg_addr == ADDR_PATTERN));
  assign offset_load = !rst_n || revert || (write_move && (cfg_addr == ADDR_OFFSET));
  assign active_load = !rst_n || apply_front;

  clock_gate u_gate_thr_ref (
    .clk         (clk),
    .enable      (thr_ref_load),
    .test_enable (scan_en),
    .clk_gated   (thr_ref_clk)
  );

  clock_gate u_gate_dwell (
    .clk         (clk),
    .enable      (dwell_load),
    .test_enable (scan_en),
    .clk_gated   (dwell_clk)
  );

  clock_gate u_gate_pattern (
    .clk         (clk),
    .enable      (pattern_load),
    .test_enable (scan_en),
    .clk_gated   (pattern_clk)
  );

  clock_gate u_gate_offset (
    .clk         (clk),
    .enable      (offset_load),
    .test_enable (scan_en),
    .clk_gated   (offset_clk)
  );

  always_ff @(posedge thr_ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_ref_shadow <= THR_REF_RESET;
    end else begin
      thr_ref_shadow <= revert ? thr_ref_active : cfg_data[4:0];
    end
  end

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_shadow <= DWELL_RESET;
    end else begin
      dwell_shadow <= revert ? dwell_active : cfg_data[11:0];
    end
  end

  always_ff @(posedge pattern_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_shadow <= PATTERN_RESET;
    end else begin
      pattern_shadow <= revert ? pattern_active : cfg_data;
    end
  end

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_shadow <= OFFSET_RESET;
    end else begin
      offset_shadow <= revert ? offset_active : cfg_data[7:0];
    end
  end

  // active registers, applied at a Walsh-cycle boundary
  clock_gate u_gate_active (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .clk_gated   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_active <= DWELL_RESET;
      pattern_active <= PATTERN_RESET;
      offset_active <= OFFSET_RESET;
    end else begin
      dwell_active <= dwell_shadow;
      pattern_active <= pattern_shadow;
      offset_active <= offset_shadow;
    end
  end

  // write broadcast, westward from the east end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_we <= '0;
    end else begin
      part_we[PARTITIONS-1] <= write_move;
      for (int p = 0; p < PARTITIONS - 1; p++) begin
        part_we[p] <= part_we[p+1];
      end
    end
  end

  // Each stage of the broadcast loads with the write strobe that it passes on,
  // because the partitions take address and data only under cfg_we.
  logic [PARTITIONS-1:0] stage_load;
  logic [PARTITIONS-1:0] stage_clk;

  assign stage_load = {write_move, part_we[PARTITIONS-1:1]};

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_stage
    clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (stage_load[p]),
      .test_enable (scan_en),
      .clk_gated   (stage_clk[p])
    );

    if (p == PARTITIONS - 1) begin : g_east
      always_ff @(posedge stage_clk[p]) begin
        part_addr[p] <= cfg_addr;
        part_data[p] <= cfg_data;
      end
    end else begin : g_west
      always_ff @(posedge stage_clk[p]) begin
        part_addr[p] <= part_addr[p+1];
        part_data[p] <= part_data[p+1];
      end
    end
  end

endmodule
