module packet_decoder
  import calcorr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        item_valid,
  input  logic        item_ready,
  output logic        item_commit,
  output logic [7:0]  item_addr,
  output logic [31:0] item_data,
  output logic [15:0] header_errors,
  output logic [15:0] crc_errors,
  output logic [15:0] range_errors
);

  typedef enum logic [1:0] {
    HUNT,
    BODY,
    TRAILER
  } decode_state_t;

  decode_state_t state;
  logic          ready;
  logic          accept;
  logic [3:0]    word_type;
  logic [11:0]   word_length;
  logic [7:0]    word_check;
  logic          header_ok;
  logic          commit;
  logic          second_word;
  logic          last_body;
  logic [31:0]   first_word;
  logic [31:0]   value_word;
  logic          range_ok;
  logic          value_ok;
  logic [31:0]   crc;
  logic [31:0]   crc_seed;
  logic [31:0]   crc_next;
  logic          trailer_good;
  logic          pending;
  logic          pending_next;

  assign in_ready = ready && enable;
  assign accept = in_valid && in_ready;

  // header check
  assign word_type = in_data[23:20];
  assign word_length = in_data[19:8];
  assign word_check = in_data[31:24] ^ in_data[23:16] ^ in_data[15:8];
  assign header_ok = in_data[31:24] == SYNC
      && in_data[7:0] == word_check
      && ((word_type == TYPE_WRITE && word_length == 12'd2)
          || (word_type == TYPE_COMMIT && word_length == 12'd1));

  // running crc over header and body
  assign crc_seed = state == HUNT ? 32'hFFFF_FFFF : crc;

  crc32_word u_crc (
    .crc_in  (crc_seed),
    .data_in (in_data),
    .crc_out (crc_next)
  );

  // value ranges, judged on the value word against the stored address
  always_comb begin
    value_ok = 1'b0;
    if (first_word[31:8] == 24'd0) begin
      if (first_word[7:0] < ADDR_THR) begin
        value_ok = 1'b1;
      end else if (first_word[7:0] < ADDR_THR_REF) begin
        value_ok = in_data[31:7] == 25'd0;
      end else if (first_word[7:0] == ADDR_THR_REF) begin
        value_ok = in_data[31:5] == 27'd0;
      end else if (first_word[7:0] == ADDR_DWELL) begin
        value_ok = in_data[31:12] == 20'd0
            && in_data[11:0] >= DWELL_MIN[11:0]
            && in_data[11:0] <= DWELL_MAX[11:0];
      end else if (first_word[7:0] == ADDR_PATTERN) begin
        value_ok = 1'b1;
      end else if (first_word[7:0] == ADDR_OFFSET) begin
        value_ok = in_data[31:8] == 24'd0;
      end
    end
  end

  assign last_body = commit || second_word;
  assign trailer_good = in_data == crc && range_ok;

  // An accepted packet waits in the body registers until the crossing takes it.
  // Input stays stalled meanwhile, so the registers cannot change under it.
  assign pending_next = (accept && state == TRAILER && trailer_good) || (pending && !item_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      ready <= 1'b0;
      commit <= 1'b0;
      second_word <= 1'b0;
      first_word <= '0;
      value_word <= '0;
      range_ok <= 1'b0;
      crc <= '0;
      pending <= 1'b0;
      header_errors <= '0;
      crc_errors <= '0;
      range_errors <= '0;
    end else if (clear) begin
      state <= HUNT;
      ready <= 1'b0;
      commit <= 1'b0;
      second_word <= 1'b0;
      range_ok <= 1'b0;
      pending <= 1'b0;
      header_errors <= '0;
      crc_errors <= '0;
      range_errors <= '0;
    end else begin
      ready <= !pending_next;
      pending <= pending_next;

      if (accept) begin
        case (state)
          HUNT: begin
            if (header_ok) begin
              state <= BODY;
              commit <= word_type == TYPE_COMMIT;
              second_word <= 1'b0;
              crc <= crc_next;
            end else begin
              header_errors <= header_errors + 16'd1;
            end
          end
          BODY: begin
            crc <= crc_next;
            second_word <= 1'b1;
            if (!second_word) begin
              first_word <= in_data;
            end else begin
              value_word <= in_data;
            end
            if (commit) begin
              range_ok <= in_data[31:8] == 24'd0;
            end else if (second_word) begin
              range_ok <= value_ok;
            end
            if (last_body) begin
              state <= TRAILER;
            end
          end
          TRAILER: begin
            state <= HUNT;
            if (in_data != crc) begin
              crc_errors <= crc_errors + 16'd1;
            end else if (!range_ok) begin
              range_errors <= range_errors + 16'd1;
            end
          end
          default: begin
            state <= HUNT;
          end
        endcase
      end
    end
  end

  assign item_valid = pending;
  assign item_commit = commit;
  assign item_addr = commit ? 8'd0 : first_word[7:0];
  assign item_data = commit ? first_word : value_word;

endmodule
