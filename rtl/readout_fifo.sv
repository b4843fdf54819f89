module readout_fifo (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        sample_clear,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic [8:0]  free,
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        link_clear,
  input  logic        clk_fifo_rd,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_take,
  input  logic        word_sent,
  input  logic        bist_en,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [7:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data,
  output logic [31:0] bist_rd_data,
  input  logic        scan_en
);

  localparam logic [8:0] PLACES = 9'd256;
  localparam logic [2:0] CREDITS = 3'd4;

  function automatic logic [8:0] to_gray(input logic [8:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic        write_accept;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_word;
  logic [8:0]  write_pointer;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_at_sample;
  logic [8:0]  read_binary_at_sample;
  logic [8:0]  write_gray_at_link;
  logic [8:0]  write_binary_at_link;
  logic [8:0]  issue_pointer;
  logic [8:0]  sent_pointer;
  logic [8:0]  read_gray;
  logic        issue;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        read_pending;
  logic        read_arrived;
  logic [31:0] read_data;
  logic [2:0]  credit;
  logic [2:0]  stored;
  logic [1:0]  buffer_write_index;
  logic [1:0]  buffer_read_index;
  logic [3:0][31:0] buffer;

  // write side
  assign write_accept = wr_en && !sample_clear;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      write_valid <= 1'b0;
      write_gray <= '0;
      read_binary_at_sample <= '0;
      free <= '0;
    end else if (sample_clear) begin
      write_valid <= 1'b0;
      write_gray <= '0;
      read_binary_at_sample <= '0;
      free <= '0;
    end else begin
      write_valid <= write_accept;
      write_gray <= to_gray(write_pointer);
      read_binary_at_sample <= from_gray(read_gray_at_sample);
      free <= PLACES - (write_pointer + {8'd0, write_accept} - read_binary_at_sample);
    end
  end

  // write pointer and word
  logic pointer_load;
  logic word_load;
  logic pointer_clk;
  logic word_clk;

  assign pointer_load = !rst_sample_n || write_accept || sample_clear;
  assign word_load = write_accept;

  clock_gate u_gate_pointer (
    .clk         (clk_sample),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .clk_gated   (pointer_clk)
  );

  clock_gate u_gate_word (
    .clk         (clk_sample),
    .enable      (word_load),
    .test_enable (scan_en),
    .clk_gated   (word_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      write_address <= '0;
      write_pointer <= '0;
    end else if (sample_clear) begin
      write_address <= '0;
      write_pointer <= '0;
    end else begin
      write_address <= write_pointer[7:0];
      write_pointer <= write_pointer + 9'd1;
    end
  end

  always_ff @(posedge word_clk) begin
    write_word <= wr_data;
  end

  // pointers across
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_pointer_sync
    sync_bit u_write_gray_at_link (
      .clk   (clk_link),
      .rst_n (rst_link_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_at_link[bit_index])
    );

    sync_bit u_read_gray_at_sample (
      .clk   (clk_sample),
      .rst_n (rst_sample_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_at_sample[bit_index])
    );
  end

  // read side
  // The pointer returned to the write side counts words that have left the
  // link output, from the edge at which each leaves, so that a link reset
  // that finds words still to send is counted as an overrun.
  // A read is issued only against a credit, one for each word in flight or
  // buffered, so the four-word buffer covers the SRAM's two-cycle read and keeps
  // one word per cycle flowing under back-pressure.
  assign issue = !link_clear
      && write_binary_at_link != issue_pointer
      && (credit != CREDITS || head_take);

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      write_binary_at_link <= '0;
      issue_pointer <= '0;
      sent_pointer <= '0;
      read_gray <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
      credit <= '0;
      stored <= '0;
      buffer_write_index <= '0;
      buffer_read_index <= '0;
    end else if (link_clear) begin
      write_binary_at_link <= '0;
      issue_pointer <= '0;
      sent_pointer <= '0;
      read_gray <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
      credit <= '0;
      stored <= '0;
      buffer_write_index <= '0;
      buffer_read_index <= '0;
    end else begin
      write_binary_at_link <= from_gray(write_gray_at_link);
      read_enable <= issue;
      if (issue) begin
        read_address <= issue_pointer[7:0];
        issue_pointer <= issue_pointer + 9'd1;
      end
      read_pending <= read_enable;
      read_arrived <= read_pending;
      if (read_arrived) begin
        buffer_write_index <= buffer_write_index + 2'd1;
      end
      if (word_sent) begin
        sent_pointer <= sent_pointer + 9'd1;
      end
      read_gray <= to_gray(sent_pointer + {8'd0, word_sent});
      if (head_take) begin
        buffer_read_index <= buffer_read_index + 2'd1;
      end
      credit <= credit + {2'd0, issue} - {2'd0, head_take};
      stored <= stored + {2'd0, read_arrived} - {2'd0, head_take};
    end
  end

  // one gate for each buffer word
  for (genvar word = 0; word < 4; word++) begin : g_buffer
    logic buffer_load;
    logic buffer_clk;

    assign buffer_load = read_arrived && (buffer_write_index == 2'(word));

    clock_gate u_gate_buffer (
      .clk         (clk_link),
      .enable      (buffer_load),
      .test_enable (scan_en),
      .clk_gated   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer[word] <= read_data;
    end
  end

  assign head_valid = stored != 3'd0;
  assign head_data = buffer[buffer_read_index];

  // storage
  sram_2p_256x32 u_sram (
    .rd_clk       (clk_fifo_rd),
    .wr_clk       (clk_sample),
    .rd_en        (read_enable),
    .rd_addr      (read_address),
    .rd_data      (read_data),
    .wr_en        (write_valid),
    .wr_addr      (write_address),
    .wr_data      (write_word),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .scan_en      (scan_en)
  );

  assign bist_rd_data = read_data;

endmodule
