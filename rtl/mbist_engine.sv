module mbist_engine #(
  parameter int NUM = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  output logic              done,
  output logic [NUM-1:0]    fail,
  output logic              bist_en,
  output logic              bist_rd_en,
  output logic [7:0]        bist_rd_addr,
  output logic              bist_wr_en,
  output logic [7:0]        bist_wr_addr,
  output logic [31:0]       bist_wr_data,
  input  logic [NUM*32-1:0] rd_data,
  input  logic              scan_en
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    FINISHED
  } phase_t;

  phase_t     phase;
  logic       run_last;
  logic [1:0] guard;

  // march position: elements 0 to 5 of March C-, step 1 is the write of a read-write element
  logic [2:0] element;
  logic [7:0] address;
  logic       step;

  logic       descending;
  logic       op_read;
  logic       op_write;
  logic       read_value;
  logic       write_value;
  logic       element_end;
  logic       last_op;

  assign descending = element == 3'd3 || element == 3'd4;
  assign op_read = element != 3'd0 && !step;
  assign op_write = element != 3'd5 && (element == 3'd0 || step);
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element[0];
  assign element_end = descending ? address == 8'd0 : address == 8'd255;
  assign last_op = element == 3'd5 && element_end;

  // Every register of the engine holds outside a march, so one gate clocks all of them from the
  // run request until the engine is back in IDLE with run low.
  logic march_load;
  logic march_clk;

  // also open while the reset is asserted, so that the engine takes its reset in simulation
  assign march_load = !rst_n || run || run_last || phase != IDLE;

  clock_gate u_gate_march (
    .clk         (clk),
    .enable      (march_load),
    .test_enable (scan_en),
    .clk_gated   (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      run_last <= 1'b0;
      guard <= '0;
      element <= '0;
      address <= '0;
      step <= 1'b0;
      bist_en <= 1'b0;
      done <= 1'b0;
    end else begin
      run_last <= run;
      case (phase)
        IDLE: begin
          if (run && !run_last) begin
            phase <= ENTER;
            bist_en <= 1'b1;
            guard <= '0;
            element <= '0;
            address <= '0;
            step <= 1'b0;
          end
        end
        ENTER: begin
          guard <= guard + 2'd1;
          if (guard == 2'd1) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          if (!run || last_op) begin
            phase <= DRAIN;
            guard <= '0;
          end else if (op_read && element != 3'd5) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end
        DRAIN: begin
          guard <= guard + 2'd1;
          if (guard == 2'd2) begin
            phase <= LEAVE;
            bist_en <= 1'b0;
            guard <= '0;
          end
        end
        LEAVE: begin
          guard <= guard + 2'd1;
          if (guard == 2'd1) begin
            phase <= run ? FINISHED : IDLE;
            done <= run;
          end
        end
        FINISHED: begin
          if (!run) begin
            phase <= IDLE;
            done <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // memory operations, one cycle behind the march position
  logic issue;
  logic write_bit;
  logic expect_bit;

  assign issue = phase == MARCH && run;

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rd_en <= 1'b0;
      bist_wr_en <= 1'b0;
    end else begin
      bist_rd_en <= issue && op_read;
      bist_wr_en <= issue && op_write;
    end
  end

  always_ff @(posedge march_clk) begin
    bist_rd_addr <= address;
    write_bit <= write_value;
    expect_bit <= read_value;
  end

  assign bist_wr_addr = bist_rd_addr;
  assign bist_wr_data = {32{write_bit}};

  // compare the registered read data two cycles after each read
  logic check_read;
  logic check_word;
  logic check_expect_read;
  logic check_expect_word;

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_word <= 1'b0;
    end else begin
      check_read <= bist_rd_en;
      check_word <= check_read;
    end
  end

  always_ff @(posedge march_clk) begin
    check_expect_read <= expect_bit;
    check_expect_word <= check_expect_read;
  end

  logic [NUM-1:0] mismatch;

  always_comb begin
    for (int i = 0; i < NUM; i++) begin
      mismatch[i] = check_word && rd_data[32*i +: 32] != {32{check_expect_word}};
    end
  end

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (phase == IDLE && run && !run_last) begin
      fail <= '0;
    end else if (phase == FINISHED && !run) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
