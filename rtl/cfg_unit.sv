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
  output logic [15:0] refused_commits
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
      load_count <= '0;
      expected <= '0;
      revert <= 1'b0;
      link_reset_seen <= 1'b0;
      applied_commits <= '0;
      refused_commits <= '0;
    end else begin
      revert <= 1'b0;
      link_reset_seen <= link_reset;

      if (write_move) begin
        settle <= 4'(SETTLE_CYCLES);
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end

      if (link_reset || decide) begin
        load_count <= '0;
      end else if (write_move) begin
        load_count <= load_count + 8'd1;
      end

      if (apply_sample) begin
        applied_commits <= applied_commits + 16'd1;
      end

      case (phase)
        IDLE: begin
          // a load cut by a link reset must not reach a later commit
          if (link_reset_start) begin
            revert <= 1'b1;
          end
          if (cfg_valid && cfg_commit) begin
            expected <= cfg_data[7:0];
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          if (decide && count_match) begin
            phase <= REQUEST;
          end else if (decide) begin
            revert <= 1'b1;
            refused_commits <= refused_commits + 16'd1;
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

  // shadow and active registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_ref_shadow <= THR_REF_RESET;
      thr_ref_active <= THR_REF_RESET;
      dwell_shadow <= DWELL_RESET;
      dwell_active <= DWELL_RESET;
      pattern_shadow <= PATTERN_RESET;
      pattern_active <= PATTERN_RESET;
      offset_shadow <= OFFSET_RESET;
      offset_active <= OFFSET_RESET;
    end else begin
      if (revert) begin
        thr_ref_shadow <= thr_ref_active;
        dwell_shadow <= dwell_active;
        pattern_shadow <= pattern_active;
        offset_shadow <= offset_active;
      end else if (write_move) begin
        case (cfg_addr)
          ADDR_THR_REF: thr_ref_shadow <= cfg_data[4:0];
          ADDR_DWELL: dwell_shadow <= cfg_data[11:0];
          ADDR_PATTERN: pattern_shadow <= cfg_data;
          ADDR_OFFSET: offset_shadow <= cfg_data[7:0];
          default: ;
        endcase
      end

      if (apply_front) begin
        dwell_active <= dwell_shadow;
        pattern_active <= pattern_shadow;
        offset_active <= offset_shadow;
      end

      if (apply_sample) begin
        thr_ref_active <= thr_ref_shadow;
      end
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

  always_ff @(posedge clk) begin
    part_addr[PARTITIONS-1] <= cfg_addr;
    part_data[PARTITIONS-1] <= cfg_data;
    for (int p = 0; p < PARTITIONS - 1; p++) begin
      part_addr[p] <= part_addr[p+1];
      part_data[p] <= part_data[p+1];
    end
  end

endmodule
