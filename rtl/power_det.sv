module power_det
  import calcorr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [RECEIVERS*6-1:0] rx_sample,
  input  logic [5:0]  ref_sample,

  input  logic        window,
  input  logic        dump,
  input  logic [1:0]  dump_state,
  input  logic        dump_half,
  input  logic        dump_first,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_rd_en,
  input  logic [7:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [7:0]  bist_wr_addr,
  input  logic [31:0] bist_wr_data,

  input  logic        scan_en
);

  localparam int SUM_BITS = $clog2((DWELL_MAX - BLANK_CYCLES) * 1024 + 1);
  localparam int SUM_SPLIT = 11;
  localparam int GROUPS = PARTITIONS + 1;
  localparam int CENTRE = PARTITIONS;
  localparam int MIDDLE = RECEIVERS / 2;

  // The chain runs west to east in floorplan order: receivers 0 to 7, the
  // reference at the centre, receivers 8 to 15. Sums leave at the east end.
  function automatic int input_at(input int position);
    if (position < MIDDLE) begin
      return position;
    end else if (position == MIDDLE) begin
      return RECEIVERS;
    end else begin
      return position - 1;
    end
  endfunction

  function automatic int group_at(input int position);
    if (position == MIDDLE) begin
      return CENTRE;
    end else begin
      return input_at(position) / 4;
    end
  endfunction

  function automatic logic [4:0] input_arriving(input logic [4:0] index);
    if (index < 5'(MIDDLE)) begin
      return 5'(RECEIVERS - 1) - index;
    end else if (index == 5'(MIDDLE)) begin
      return 5'(RECEIVERS);
    end else begin
      return 5'(RECEIVERS) - index;
    end
  endfunction

  // shift control
  logic [4:0] shift_count;
  logic       shift_source;

  assign shift_source = dump || (shift_count != 5'd0);

  logic shift_load;
  logic shift_clk;

  // Every gate with a reset behind it is also opened by the reset itself,
  // because a simulation that starts with reset already low sees no reset edge.
  assign shift_load = !rst_n || shift_source;

  clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (shift_load),
    .test_enable (scan_en),
    .clk_gated   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_count <= '0;
    end else if (dump) begin
      shift_count <= 5'(POWER_INPUTS - 1);
    end else begin
      shift_count <= shift_count - 5'd1;
    end
  end

  // control broadcast, two registers to every detector
  logic [2:0]        branch_window;
  logic [2:0]        branch_shift;
  logic [GROUPS-1:0] leaf_window;
  logic [GROUPS-1:0] leaf_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_window <= '0;
      branch_shift <= '0;
      leaf_window <= '0;
      leaf_shift <= '0;
    end else begin
      branch_window <= {3{window}};
      branch_shift <= {3{shift_source}};
      for (int g = 0; g < PARTITIONS; g++) begin
        leaf_window[g] <= branch_window[g / 2];
        leaf_shift[g] <= branch_shift[g / 2];
      end
      leaf_window[CENTRE] <= branch_window[2];
      leaf_shift[CENTRE] <= branch_shift[2];
    end
  end

  // detectors
  logic [POWER_INPUTS-1:0][SUM_BITS-1:0] sum;

  for (genvar j = 0; j < POWER_INPUTS; j++) begin : g_detector
    localparam int SOURCE = input_at(j);
    localparam int GROUP = group_at(j);

    logic [5:0]  sample;
    logic [10:0] square;
    logic [SUM_BITS-1:0] upstream;
    logic [SUM_SPLIT-1:0] lower;
    logic [SUM_BITS-SUM_SPLIT-1:0] upper;
    logic [SUM_SPLIT:0] lower_next;
    logic upper_load;
    logic upper_clk;

    if (SOURCE == RECEIVERS) begin : g_reference
      assign sample = ref_sample;
    end else begin : g_receiver
      assign sample = rx_sample[6*SOURCE +: 6];
    end

    if (j == 0) begin : g_west_end
      assign upstream = '0;
    end else begin : g_chain
      assign upstream = sum[j-1];
    end

    always_ff @(posedge clk) begin
      square <= 11'($signed(sample) * $signed(sample));
    end

    // split sum
    // The square never exceeds the lower part, so the upper part moves only
    // on a carry out of it, and on every cycle of the shift.
    assign lower_next = {1'b0, lower} + (SUM_SPLIT + 1)'(square);
    assign upper_load = !rst_n || leaf_shift[GROUP] || (leaf_window[GROUP] && lower_next[SUM_SPLIT]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lower <= '0;
      end else if (leaf_shift[GROUP]) begin
        lower <= upstream[SUM_SPLIT-1:0];
      end else if (leaf_window[GROUP]) begin
        lower <= lower_next[SUM_SPLIT-1:0];
      end
    end

    clock_gate u_gate_upper (
      .clk         (clk),
      .enable      (upper_load),
      .test_enable (scan_en),
      .clk_gated   (upper_clk)
    );

    always_ff @(posedge upper_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper <= '0;
      end else if (leaf_shift[GROUP]) begin
        upper <= upstream[SUM_BITS-1:SUM_SPLIT];
      end else begin
        upper <= upper + 1'b1;
      end
    end

    assign sum[j] = {upper, lower};
  end

  // read-add-write at the east end
  logic [SUM_BITS-1:0] head_near;
  logic [SUM_BITS-1:0] head;
  logic       east_dump;
  logic [1:0] east_state;
  logic       east_half;
  logic       east_first;
  logic [1:0] dump_state_held;
  logic       dump_half_held;
  logic       dump_first_held;
  logic       reading;
  logic [4:0] read_index;
  logic [1:0] add_valid;
  logic [1:0][4:0] add_index;
  logic       wr_en;
  logic [7:0] wr_addr;
  logic [31:0] wr_data;
  logic       mem_rd_en;
  logic [7:0] mem_rd_addr;
  logic [31:0] added;

  always_ff @(posedge clk) begin
    head_near <= sum[POWER_INPUTS-1];
    head <= head_near;
  end

  logic east_load;
  logic held_load;
  logic read_load;
  logic index_load;
  logic write_load;
  logic east_clk;
  logic held_clk;
  logic read_clk;
  logic index_clk;
  logic write_clk;

  assign east_load = !rst_n || dump;
  assign held_load = !rst_n || east_dump;
  assign read_load = !rst_n || east_dump || reading;
  assign index_load = !rst_n || reading || add_valid[0];
  assign write_load = !rst_n || add_valid[1];

  clock_gate u_gate_east (
    .clk         (clk),
    .enable      (east_load),
    .test_enable (scan_en),
    .clk_gated   (east_clk)
  );

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .clk_gated   (held_clk)
  );

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  clock_gate u_gate_index (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (scan_en),
    .clk_gated   (index_clk)
  );

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .clk_gated   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_dump <= 1'b0;
      add_valid <= '0;
      wr_en <= 1'b0;
    end else begin
      east_dump <= dump;
      add_valid <= {add_valid[0], reading};
      wr_en <= add_valid[1];
    end
  end

  // dump fields, read only under east_dump
  always_ff @(posedge east_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_state <= '0;
      east_half <= 1'b0;
      east_first <= 1'b0;
    end else begin
      east_state <= dump_state;
      east_half <= dump_half;
      east_first <= dump_first;
    end
  end

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_state_held <= '0;
      dump_half_held <= 1'b0;
      dump_first_held <= 1'b0;
    end else begin
      dump_state_held <= east_state;
      dump_half_held <= east_half;
      dump_first_held <= east_first;
    end
  end

  // read sequence
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= '0;
    end else if (east_dump) begin
      reading <= 1'b1;
      read_index <= '0;
    end else begin
      reading <= (read_index != 5'(POWER_INPUTS - 1));
      read_index <= read_index + 5'd1;
    end
  end

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_index <= '0;
    end else begin
      add_index <= {add_index[0], read_index};
    end
  end

  // write port, loaded for each word of the dump
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
    end else begin
      wr_addr <= {dump_half_held, dump_state_held, input_arriving(add_index[1])};
    end
  end

  assign added = (dump_first_held ? 32'd0 : rd_data) + 32'(head);

  always_ff @(posedge write_clk) begin
    wr_data <= added;
  end

  always_ff @(posedge clk) begin
    assert (!(reading && rd_en))
      else $error("power_det: readout read during a dump");
  end

  assign mem_rd_en = reading || rd_en;
  assign mem_rd_addr = reading ? {dump_half_held, dump_state_held, input_arriving(read_index)} : rd_addr;

  sram_2p_256x32 u_sram (
    .rd_clk       (clk),
    .wr_clk       (clk),
    .rd_en        (mem_rd_en),
    .rd_addr      (mem_rd_addr),
    .rd_data      (rd_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .scan_en      (scan_en)
  );

endmodule
