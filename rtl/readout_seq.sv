module readout_seq
  import calcorr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        quiet,
  input  logic        cycle_done,
  input  logic [15:0] done_cycle,
  input  logic [15:0] done_applied,
  input  logic [11:0] done_dwell,
  input  logic [19:0] done_counts,
  input  logic [7:0]  done_offset,
  input  logic        done_half,

  input  logic [15:0] err_header,
  input  logic [15:0] err_crc,
  input  logic [15:0] err_range,
  input  logic [15:0] refused_commits,

  output logic        req_valid,
  output logic [3:0]  req_rx,
  output logic [7:0]  req_addr,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data,

  output logic        power_rd_en,
  output logic [7:0]  power_rd_addr,
  input  logic [31:0] power_rd_data,

  output logic        fifo_wr_en,
  output logic [31:0] fifo_wr_data,
  input  logic [8:0]  fifo_free,
  input  logic        fifo_flush,

  input  logic        scan_en
);

  localparam int POWER_SOURCE = RECEIVERS;
  localparam int STATUS_SOURCE = RECEIVERS + 1;
  localparam int META_WORDS = 2;
  localparam int STATUS_WORDS = 4;
  localparam int RECEIVER_LENGTH = META_WORDS + 4 * LAG_WORDS;
  localparam int POWER_LENGTH = META_WORDS + 4 * POWER_INPUTS;

  // Places kept free for words that the FIFO has taken but not yet counted
  // in fifo_free, because its count lags the write port by a few cycles.
  localparam int FREE_MARGIN = 5;
  localparam logic [8:0] FIFO_PLACES = 9'd256;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    BODY
  } phase_t;

  phase_t      phase;
  logic [4:0]  source;
  logic [6:0]  position;
  logic [5:0]  in_flight;
  logic [1:0]  request_state;
  logic [4:0]  request_slot;
  logic [1:0]  response_state;
  logic [4:0]  response_slot;
  logic [31:0] crc;
  logic        fill;
  logic        start_pending;
  logic        overrun_flag;
  logic        meta_overrun;
  logic [15:0] overruns;
  logic        quiet_reg;

  // status copy taken at the end of the cycle
  logic [15:0] copy_crc;
  logic [15:0] copy_header;
  logic [15:0] copy_range;
  logic [15:0] copy_refused;
  logic [15:0] copy_overruns;

  // packet shape
  logic        status_packet;
  logic        power_packet;
  logic [11:0] length;
  logic [4:0]  last_slot;
  logic        local_position;
  logic        body_done;
  logic        room;
  logic [31:0] header_word;
  logic [7:0]  header_check;
  logic [3:0]  packet_type;

  assign status_packet = (source == 5'(STATUS_SOURCE));
  assign power_packet = (source == 5'(POWER_SOURCE));
  assign packet_type = status_packet ? TYPE_STATUS : TYPE_RESULT;
  assign last_slot = power_packet ? 5'(POWER_INPUTS - 1) : 5'(LAG_WORDS - 1);
  assign local_position = status_packet || (position < 7'(META_WORDS));
  assign body_done = ({5'd0, position} == length);
  assign room = ({1'b0, fifo_free} > {4'd0, in_flight} + 10'(FREE_MARGIN));
  assign header_check = SYNC ^ {packet_type, length[11:8]} ^ length[7:0];
  assign header_word = {SYNC, packet_type, length, header_check};

  always_comb begin
    if (status_packet) begin
      length = 12'(STATUS_WORDS);
    end else if (power_packet) begin
      length = 12'(POWER_LENGTH);
    end else begin
      length = 12'(RECEIVER_LENGTH);
    end
  end

  // local words: meta words and the status body
  logic [31:0] local_word;
  logic [31:0] meta_0;
  logic [31:0] meta_1;

  assign meta_0 = {done_cycle, done_applied[7:0], meta_overrun, 2'b00, source};
  assign meta_1 = {done_dwell, done_counts};

  always_comb begin
    case ({status_packet, position[1:0]})
      3'b000: local_word = meta_0;
      3'b001: local_word = meta_1;
      3'b100: local_word = {copy_crc, copy_header};
      3'b101: local_word = {copy_range, copy_refused};
      3'b110: local_word = {copy_overruns, done_applied};
      3'b111: local_word = {done_cycle, done_applied[7:0], done_offset};
      default: local_word = '0;
    endcase
  end

  // step decisions, at most one FIFO word per cycle
  logic step;
  logic start;
  logic write_header;
  logic write_local;
  logic write_fill;
  logic write_trailer;
  logic issue;
  logic word_valid;
  logic write_response;
  logic reading;
  logic flush_start;
  logic flush_seen;
  logic unsent;
  logic overrun;
  logic [15:0] overruns_next;

  // No step is taken in the cycle of cycle_done, because the completed-cycle
  // copy has already moved on to the next cycle.
  assign step = !fifo_flush && !cycle_done;
  assign start = step && (phase == IDLE) && start_pending && (in_flight == 6'd0);
  assign write_header = step && (phase == HEADER) && room;
  assign write_local = step && (phase == BODY) && !fill && !body_done && local_position && (in_flight == 6'd0) && room;
  assign issue = step && (phase == BODY) && !fill && !body_done && !local_position && quiet_reg && room;
  assign write_fill = step && (phase == BODY) && fill && !body_done && (in_flight == 6'd0) && room;
  assign write_trailer = step && (phase == BODY) && body_done && (in_flight == 6'd0) && room;
  assign write_response = word_valid && (phase == BODY) && !fifo_flush;

  assign reading = start_pending || ((phase != IDLE) && !fill);
  assign flush_start = fifo_flush && !flush_seen;
  assign overrun = (reading && cycle_done) || (flush_start && (reading || unsent));
  assign overruns_next = overruns + {15'd0, overrun};

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      source <= '0;
      position <= '0;
      fill <= 1'b0;
      start_pending <= 1'b0;
      overrun_flag <= 1'b0;
      meta_overrun <= 1'b0;
      quiet_reg <= 1'b0;
    end else begin
      quiet_reg <= quiet;

      if (start) begin
        meta_overrun <= overrun_flag;
        overrun_flag <= 1'b0;
      end else if (overrun) begin
        overrun_flag <= 1'b1;
      end

      if (fifo_flush) begin
        phase <= IDLE;
        fill <= 1'b0;
        start_pending <= 1'b0;
      end else if (cycle_done) begin
        start_pending <= 1'b1;
        if (phase == HEADER) begin
          phase <= IDLE;
        end else if (phase == BODY) begin
          fill <= 1'b1;
        end
      end else begin
        if (start) begin
          start_pending <= 1'b0;
          phase <= HEADER;
          source <= '0;
        end else if (write_header) begin
          phase <= BODY;
          position <= '0;
        end else if (write_local || issue || write_fill) begin
          position <= position + 7'd1;
        end else if (write_trailer) begin
          fill <= 1'b0;
          if (fill || status_packet) begin
            phase <= IDLE;
          end else begin
            phase <= HEADER;
            source <= source + 5'd1;
          end
        end
      end
    end
  end

  // Words written and not yet sent, for the overrun at a link reset. In the
  // flush's first cycle this still holds the FIFO's count from before the reset
  // cleared its read pointer, because that pointer passes a synchronizer and two
  // registers and the flush a synchronizer and one. The FIFO already refuses the
  // word written in the cycle before the flush, so that word counts too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
      unsent <= 1'b0;
    end else begin
      flush_seen <= fifo_flush;
      unsent <= fifo_wr_en || (fifo_free != FIFO_PLACES);
    end
  end

  // overrun count and status copy
  logic overrun_load;
  logic copy_load;
  logic overrun_clk;
  logic copy_clk;

  // Both gates are also opened by the reset, because a simulation that starts
  // with reset already low sees no reset edge.
  assign overrun_load = !rst_n || overrun;
  assign copy_load = !rst_n || cycle_done;

  clock_gate u_gate_overrun (
    .clk         (clk),
    .enable      (overrun_load),
    .test_enable (scan_en),
    .clk_gated   (overrun_clk)
  );

  clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .clk_gated   (copy_clk)
  );

  always_ff @(posedge overrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns <= '0;
    end else begin
      overruns <= overruns_next;
    end
  end

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_crc <= '0;
      copy_header <= '0;
      copy_range <= '0;
      copy_refused <= '0;
      copy_overruns <= '0;
    end else begin
      copy_crc <= err_crc;
      copy_header <= err_header;
      copy_range <= err_range;
      copy_refused <= refused_commits;
      copy_overruns <= overruns_next;
    end
  end

  // requests and their slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      request_state <= '0;
      request_slot <= '0;
      response_state <= '0;
      response_slot <= '0;
      req_valid <= 1'b0;
      req_rx <= '0;
      req_addr <= '0;
      power_rd_en <= 1'b0;
      power_rd_addr <= '0;
    end else begin
      in_flight <= in_flight + {5'd0, issue} - {5'd0, word_valid};

      req_valid <= issue && !power_packet;
      power_rd_en <= issue && power_packet;
      if (issue) begin
        req_rx <= source[3:0];
        req_addr <= {done_half, request_state, request_slot};
        power_rd_addr <= {done_half, request_state, request_slot};
      end

      if (write_header) begin
        request_state <= '0;
        request_slot <= '0;
      end else if (issue && (request_slot == last_slot)) begin
        request_state <= request_state + 2'd1;
        request_slot <= '0;
      end else if (issue) begin
        request_slot <= request_slot + 5'd1;
      end

      if (write_header) begin
        response_state <= '0;
        response_slot <= '0;
      end else if (word_valid && (response_slot == last_slot)) begin
        response_state <= response_state + 2'd1;
        response_slot <= '0;
      end else if (word_valid) begin
        response_slot <= response_slot + 5'd1;
      end
    end
  end

  // returning words: partitions through u_rxquad3, power sums from the local SRAM
  logic        rsp_valid_reg;
  logic [31:0] rsp_data_reg;
  logic [1:0]  power_valid;
  logic [31:0] returned_word;
  logic        state_unused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_reg <= 1'b0;
      power_valid <= '0;
    end else begin
      rsp_valid_reg <= rsp_valid;
      power_valid <= {power_valid[0], power_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_reg <= rsp_data;
  end

  assign word_valid = rsp_valid_reg || power_valid[1];
  assign state_unused = (done_counts[5*response_state +: 5] == 5'd0);
  assign returned_word = state_unused ? 32'd0 : (power_valid[1] ? power_rd_data : rsp_data_reg);

  // word stage
  logic [31:0] next_word;
  logic [31:0] stage_word;
  logic        stage_valid;
  logic        stage_header;
  logic        stage_trailer;
  logic        stage_fill;

  always_comb begin
    next_word = '0;
    if (write_header) begin
      next_word = header_word;
    end else if (write_local) begin
      next_word = local_word;
    end else if (write_response) begin
      next_word = returned_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_header <= 1'b0;
      stage_trailer <= 1'b0;
      stage_fill <= 1'b0;
    end else begin
      stage_valid <= write_header || write_local || write_fill || write_response || write_trailer;
      stage_header <= write_header;
      stage_trailer <= write_trailer;
      stage_fill <= fill;
    end
  end

  // The word register is loaded in a superset of the cycles that write a word,
  // without the FIFO room check, to keep the comparator out of the enable.
  // It is read only in the cycle after a write.
  logic word_load;
  logic word_clk;

  assign word_load = word_valid
      || (phase == HEADER)
      || ((phase == BODY) && (in_flight == 6'd0) && (local_position || fill || body_done));

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .clk_gated   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    stage_word <= next_word;
  end

  // running CRC and FIFO write register
  // The CRC is taken from the registered word, so the trailer leaves one stage
  // later than its packet's last word and the CRC step has a cycle of its own.
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic        crc_load;
  logic        write_load;
  logic        crc_clk;
  logic        write_clk;

  assign crc_base = stage_header ? 32'hFFFF_FFFF : crc;
  assign crc_load = !rst_n || (stage_valid && !stage_trailer);
  assign write_load = stage_valid;

  crc32_word u_crc (
    .crc_in  (crc_base),
    .data_in (stage_word),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_en <= 1'b0;
    end else begin
      fifo_wr_en <= stage_valid;
    end
  end

  clock_gate u_gate_crc (
    .clk         (clk),
    .enable      (crc_load),
    .test_enable (scan_en),
    .clk_gated   (crc_clk)
  );

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .clk_gated   (write_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '1;
    end else begin
      crc <= crc_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (stage_trailer) begin
      fifo_wr_data <= stage_fill ? ~crc : crc;
    end else begin
      fifo_wr_data <= stage_word;
    end
  end

endmodule
