`timescale 1ns / 1ps

module dump_fields_tb;

  import calcorr_pkg::*;

  // widths as the slice derives them
  localparam int PRODUCTS_MAX = DWELL_MAX - BLANK_CYCLES - ONEBIT_LAGS;
  localparam int ONEBIT_WIDTH = $clog2(PRODUCTS_MAX + 1) + 1;
  localparam int TWOBIT_WIDTH = $clog2(9 * PRODUCTS_MAX + 1) + 1;

  // A start may follow the one before after this many cycles at the
  // earliest, when that dump's last word has left the add stage.
  localparam int START_SPACING = LAG_WORDS + 2;

  localparam int ERRORS_SHOWN = 12;

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           start = 1'b0;
  logic [1:0]                     state = '0;
  logic                           half = 1'b0;
  logic                           first = 1'b0;
  logic signed [ONEBIT_WIDTH-1:0] onebit_head = '0;
  logic signed [TWOBIT_WIDTH-1:0] twobit_head = '0;
  logic                           onebit_shift;
  logic                           twobit_shift;
  logic                           rd_en;
  logic [7:0]                     rd_addr;
  logic [31:0]                    rd_data = '0;
  logic                           wr_en;
  logic [7:0]                     wr_addr;
  logic [31:0]                    wr_data;

  dump_engine #(
    .ONEBIT_WIDTH (ONEBIT_WIDTH),
    .TWOBIT_WIDTH (TWOBIT_WIDTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .state        (state),
    .half         (half),
    .first        (first),
    .onebit_head  (onebit_head),
    .twobit_head  (twobit_head),
    .onebit_shift (onebit_shift),
    .twobit_shift (twobit_shift),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .scan_en      (1'b0)
  );

  always #5 clk = !clk;

  // SRAM with its pin-edge read register
  // Requests are taken at the falling edge and served 1 ns after the rising
  // edge, like every other input of the engine.
  logic [31:0] memory [256];
  logic [31:0] memory_model [256];
  logic        read_request;
  logic [7:0]  read_address;
  logic        write_request;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        read_pending = 1'b0;
  logic [31:0] macro_data = '0;

  initial begin
    for (int a = 0; a < 256; a++) begin
      memory[a] = $urandom;
      memory_model[a] = memory[a];
    end
  end

  always @(negedge clk) begin
    read_request = rd_en === 1'b1;
    read_address = rd_addr;
    write_request = wr_en === 1'b1;
    write_address = wr_addr;
    write_data = wr_data;
  end

  always @(posedge clk) begin
    #1;
    if (read_pending) rd_data = macro_data;
    read_pending = read_request;
    if (read_request) macro_data = memory[read_address];
    if (write_request) memory[write_address] = write_data;
  end

  // reference model
  // Every word in flight carries the fields of its own dump. The model steps
  // at the falling edge, from the inputs that the next rising edge will see.
  typedef struct packed {
    logic       valid;
    logic [4:0] slot;
    logic [1:0] state;
    logic       half;
    logic       first;
  } word_t;

  word_t       issue_word;
  word_t       read_word;
  word_t       add_word;
  logic        write_valid;
  logic [7:0]  write_address_model;
  logic [31:0] write_data_model;

  int    errors = 0;
  int    dump = 0;
  int    writes = 0;
  string phase = "reset";

  task automatic report(input string what, input word_t word, input logic [31:0] got, input logic [31:0] expected);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("FAIL %s in dump %0d, slot %0d, %s: got 0x%0h, expected 0x%0h", what, dump, word.slot, phase, got, expected);
    end
  endtask

  function automatic logic [7:0] address_of(input word_t word);
    return {word.half, word.state, word.slot};
  endfunction

  function automatic logic onebit_slot(input word_t word);
    return int'(word.slot) < ONEBIT_LAGS;
  endfunction

  task automatic compare();
    logic read_expected;
    word_t write_word;
    read_expected = issue_word.valid && !issue_word.first;
    write_word = '0;
    write_word.slot = write_address_model[4:0];
    if (rd_en !== read_expected) report("read enable", issue_word, 32'(rd_en), 32'(read_expected));
    if (read_expected && rd_addr !== address_of(issue_word)) report("read address", issue_word, 32'(rd_addr), 32'(address_of(issue_word)));
    if (onebit_shift !== (add_word.valid && onebit_slot(add_word))) report("one-bit shift", add_word, 32'(onebit_shift), 32'(add_word.valid && onebit_slot(add_word)));
    if (twobit_shift !== (add_word.valid && !onebit_slot(add_word))) report("two-bit shift", add_word, 32'(twobit_shift), 32'(add_word.valid && !onebit_slot(add_word)));
    if (wr_en !== write_valid) report("write enable", write_word, 32'(wr_en), 32'(write_valid));
    if (write_valid && wr_addr !== write_address_model) report("write address", write_word, 32'(wr_addr), 32'(write_address_model));
    if (write_valid && wr_data !== write_data_model) report("write data", write_word, wr_data, write_data_model);
  endtask

  task automatic step();
    logic [31:0] addend;
    if (write_valid) begin
      memory_model[write_address_model] = write_data_model;
      writes++;
    end

    write_valid = add_word.valid;
    if (add_word.valid) begin
      addend = onebit_slot(add_word) ? 32'(onebit_head) : 32'(twobit_head);
      write_address_model = address_of(add_word);
      write_data_model = (add_word.first ? 32'd0 : memory_model[write_address_model]) + addend;
    end
    add_word = read_word;
    read_word = issue_word;

    if (start) begin
      issue_word.valid = 1'b1;
      issue_word.slot = '0;
      issue_word.state = state;
      issue_word.half = half;
      issue_word.first = first;
    end else if (issue_word.valid) begin
      issue_word.valid = issue_word.slot != 5'(LAG_WORDS - 1);
      issue_word.slot++;
    end
  endtask

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word = '0;
      read_word = '0;
      add_word = '0;
      write_valid = 1'b0;
    end else begin
      compare();
      step();
    end
  end

  // stimulus
  int changed_state = 0;
  int changed_half = 0;
  int changed_first = 0;

  task automatic next_cycle();
    @(posedge clk);
    #1;
    onebit_head = ONEBIT_WIDTH'($urandom);
    twobit_head = TWOBIT_WIDTH'($urandom);
    start = 1'b0;
  endtask

  // Field changes during a dump count only while its writes are still to come.
  task automatic move_fields(input logic [1:0] new_state, input logic new_half, input logic new_first);
    if (add_word.valid || read_word.valid || issue_word.valid) begin
      if (new_state != issue_word.state) changed_state++;
      if (new_half != issue_word.half) changed_half++;
      if (new_first != issue_word.first) changed_first++;
    end
    state = new_state;
    half = new_half;
    first = new_first;
  endtask

  task automatic begin_dump(input logic [1:0] dump_state, input logic dump_half, input logic dump_first);
    dump++;
    phase = $sformatf("state %0d, half %0d%s", dump_state, dump_half, dump_first ? ", first dwell" : "");
    start = 1'b1;
    state = dump_state;
    half = dump_half;
    first = dump_first;
  endtask

  // a dump whose fields move once, a cycle after the start
  task automatic moved_dump(input logic [1:0] dump_state, input logic dump_half, input logic dump_first,
                            input logic [1:0] new_state, input logic new_half, input logic new_first);
    begin_dump(dump_state, dump_half, dump_first);
    next_cycle();
    move_fields(new_state, new_half, new_first);
    repeat (START_SPACING - 1) next_cycle();
  endtask

  // a dump whose fields move at random, with a random gap to the next start
  task automatic random_dump(input int change_percent, input int gap);
    begin_dump(2'($urandom), 1'($urandom), 1'($urandom_range(3) == 0));
    repeat (START_SPACING + gap) begin
      next_cycle();
      if ($urandom_range(99) < change_percent) move_fields(2'($urandom), 1'($urandom), 1'($urandom));
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    @(posedge clk);
    #1;
    rst_n = 1'b1;

    // a start in the first cycle out of reset
    moved_dump(2'd1, 1'b0, 1'b1, 2'd2, 1'b1, 1'b1);
    moved_dump(2'd2, 1'b1, 1'b0, 2'd2, 1'b1, 1'b1);
    moved_dump(2'd3, 1'b0, 1'b1, 2'd3, 1'b0, 1'b0);
    moved_dump(2'd0, 1'b1, 1'b0, 2'd1, 1'b0, 1'b0);
    repeat (5) next_cycle();

    for (int n = 0; n < 40; n++) random_dump(50, $urandom_range(0, 6));
    for (int n = 0; n < 20; n++) random_dump(100, 0);

    // a reset in the middle of a dump, then a start in the first cycle after it
    begin_dump(2'd2, 1'b0, 1'b0);
    repeat (LAG_WORDS / 2) next_cycle();
    rst_n = 1'b0;
    phase = "reset";
    repeat (2) next_cycle();
    rst_n = 1'b1;
    moved_dump(2'd1, 1'b1, 1'b0, 2'd0, 1'b0, 1'b1);

    for (int n = 0; n < 20; n++) random_dump(30, $urandom_range(0, 40));
    repeat (8) next_cycle();

    $display("%0d dumps of %0d words, %0d words written; fields moved during a dump: state %0d, half %0d, first %0d times",
             dump, LAG_WORDS, writes, changed_state, changed_half, changed_first);
    if (changed_state == 0 || changed_half == 0 || changed_first == 0) begin
      errors++;
      $display("FAIL stimulus: a field never moved during a dump");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
