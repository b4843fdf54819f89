module link_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_take,
  output logic        word_sent,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic        free;
  logic        sent;
  logic        in_packet;
  logic [12:0] remaining;
  logic        filling;
  logic        fill_load;
  logic [31:0] crc;
  logic [31:0] crc_seed;
  logic [31:0] crc_next;

  assign free = !out_valid || out_ready;
  assign sent = out_valid && out_ready;
  assign word_take = free && word_valid && !abort && !filling;

  // A fill word is loaded only into an empty register, so the framing it follows
  // already counts the word before it.
  assign fill_load = filling && !out_valid && in_packet;

  // packet framing of the words sent
  assign crc_seed = in_packet ? crc : 32'hFFFF_FFFF;

  crc32_word u_crc (
    .crc_in  (crc_seed),
    .data_in (out_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      remaining <= '0;
      crc <= '0;
    end else if (sent) begin
      if (!in_packet) begin
        in_packet <= 1'b1;
        remaining <= {1'b0, out_data[19:8]} + 13'd1;
        crc <= crc_next;
      end else if (remaining == 13'd1) begin
        in_packet <= 1'b0;
      end else begin
        remaining <= remaining - 13'd1;
        crc <= crc_next;
      end
    end
  end

  // After the fifo was cleared under a packet, the rest of it is sent as zero
  // words and an inverted crc.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else begin
      filling <= (filling || abort) && (out_valid || in_packet);
    end
  end

  // readout words sent, fill words aside
  logic holds_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holds_word <= 1'b0;
    end else if (abort) begin
      holds_word <= 1'b0;
    end else if (free) begin
      holds_word <= word_take;
    end
  end

  assign word_sent = sent && holds_word && !abort;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (free) begin
      out_valid <= word_take || fill_load;
      if (word_take) begin
        out_data <= word_data;
      end else if (fill_load) begin
        out_data <= remaining == 13'd1 ? ~crc : 32'd0;
      end
    end
  end

endmodule
