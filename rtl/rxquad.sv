module rxquad
  import calcorr_pkg::*;
(
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        rst_bist_n,
  input  logic [1:0]  part_id,
  input  logic [23:0] rx_data,
  output logic [31:0] aligned_data,
  input  logic [1:0]  ref_q,
  input  logic        ctl_integrate,
  input  logic        ctl_dump,
  input  logic [1:0]  ctl_state,
  input  logic        ctl_half,
  input  logic        ctl_first,
  input  logic        ctl_apply,
  input  logic        ctl_revert,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        req_valid_in,
  input  logic [3:0]  req_rx_in,
  input  logic [7:0]  req_addr_in,
  output logic        req_valid_out,
  output logic [3:0]  req_rx_out,
  output logic [7:0]  req_addr_out,
  input  logic        rsp_valid_in,
  input  logic [31:0] rsp_data_in,
  output logic        rsp_valid_out,
  output logic [31:0] rsp_data_out,
  input  logic        bist_run,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SLICES = RECEIVERS / PARTITIONS;

  // sample and configuration input registers
  logic [1:0]  part_id_reg;
  logic [23:0] rx_data_reg;
  logic        cfg_we_reg;
  logic [7:0]  cfg_addr_reg;
  logic [31:0] cfg_data_reg;

  always_ff @(posedge clk_sample) begin
    part_id_reg <= part_id;
    rx_data_reg <= rx_data;
    cfg_addr_reg <= cfg_addr;
    cfg_data_reg <= cfg_data;
  end

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      cfg_we_reg <= 1'b0;
    end else begin
      cfg_we_reg <= cfg_we;
    end
  end

  // reference and sequencer input registers
  logic       ref_negative_reg;
  logic       ref_large_reg;
  logic       integrate_reg;
  logic       dump_reg;
  logic       apply_reg;
  logic       revert_reg;
  logic [1:0] dump_state_reg;
  logic       dump_half_reg;
  logic       dump_first_reg;

  always_ff @(posedge clk_sample) begin
    ref_negative_reg <= ref_q[1];
    ref_large_reg <= ref_q[0];
  end

  // The dump fields are held from one dump to the next, because the dump starts several cycles
  // after the pins have moved on.
  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      integrate_reg <= 1'b0;
      dump_reg <= 1'b0;
      apply_reg <= 1'b0;
      revert_reg <= 1'b0;
      dump_state_reg <= '0;
      dump_half_reg <= 1'b0;
      dump_first_reg <= 1'b0;
    end else begin
      integrate_reg <= ctl_integrate;
      dump_reg <= ctl_dump;
      apply_reg <= ctl_apply;
      revert_reg <= ctl_revert;
      if (ctl_dump) begin
        dump_state_reg <= ctl_state;
        dump_half_reg <= ctl_half;
        dump_first_reg <= ctl_first;
      end
    end
  end

  // configuration decode
  logic              coef_select;
  logic              thr_select;
  logic [SLICES-1:0] coef_write;
  logic [SLICES-1:0] thr_write;

  assign coef_select = cfg_we_reg && cfg_addr_reg[7:4] == ADDR_COEF[7:4] && cfg_addr_reg[3:2] == part_id_reg;
  assign thr_select = cfg_we_reg && cfg_addr_reg[7:4] == ADDR_THR[7:4] && cfg_addr_reg[3:2] == part_id_reg;

  always_comb begin
    for (int r = 0; r < SLICES; r++) begin
      coef_write[r] = coef_select && cfg_addr_reg[1:0] == 2'(r);
      thr_write[r] = thr_select && cfg_addr_reg[1:0] == 2'(r);
    end
  end

  // shared reference delay line
  logic [ONEBIT_LAGS-1:0] tap_negative;
  logic [TWOBIT_LAGS-1:0] tap_large;
  logic                   integrate_aligned;
  logic                   dump_start;

  ref_delay u_ref_delay (
    .clk               (clk_sample),
    .rst_n             (rst_sample_n),
    .ref_negative      (ref_negative_reg),
    .ref_large         (ref_large_reg),
    .integrate         (integrate_reg),
    .dump              (dump_reg),
    .tap_negative      (tap_negative),
    .tap_large         (tap_large),
    .integrate_aligned (integrate_aligned),
    .dump_start        (dump_start)
  );

  // readout responder
  logic [SLICES-1:0]    response_rd_en;
  logic [7:0]           response_rd_addr;
  logic [32*SLICES-1:0] sram_rd_data;

  readout_resp u_responder (
    .clk           (clk_sample),
    .rst_n         (rst_sample_n),
    .part_id       (part_id_reg),
    .req_valid_in  (req_valid_in),
    .req_rx_in     (req_rx_in),
    .req_addr_in   (req_addr_in),
    .req_valid_out (req_valid_out),
    .req_rx_out    (req_rx_out),
    .req_addr_out  (req_addr_out),
    .rsp_valid_in  (rsp_valid_in),
    .rsp_data_in   (rsp_data_in),
    .rsp_valid_out (rsp_valid_out),
    .rsp_data_out  (rsp_data_out),
    .rd_en         (response_rd_en),
    .rd_addr       (response_rd_addr),
    .rd_data       (sram_rd_data),
    .scan_en       (scan_en)
  );

  // memory test
  logic              bist_run_reg;
  logic              bist_en;
  logic              bist_rd_en;
  logic [7:0]        bist_rd_addr;
  logic              bist_wr_en;
  logic [7:0]        bist_wr_addr;
  logic [31:0]       bist_wr_data;
  logic              march_done;
  logic [SLICES-1:0] march_fail;

  always_ff @(posedge clk_sample or negedge rst_bist_n) begin
    if (!rst_bist_n) begin
      bist_run_reg <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_run_reg <= bist_run;
      bist_done <= march_done;
      bist_fail <= march_fail;
    end
  end

  // A stop holds the engine's run low for 8 cycles, longer than its entry
  // and drain, so that a start soon after is taken as a new march.
  logic [3:0] stop_hold;
  logic       march_run;

  always_ff @(posedge clk_sample or negedge rst_bist_n) begin
    if (!rst_bist_n) begin
      stop_hold <= '0;
    end else if (bist_run_reg && !bist_run) begin
      stop_hold <= 4'd8;
    end else if (stop_hold != '0) begin
      stop_hold <= stop_hold - 4'd1;
    end
  end

  assign march_run = bist_run_reg && stop_hold == '0;

  mbist_engine #(
    .NUM (SLICES)
  ) u_mbist (
    .clk          (clk_sample),
    .rst_n        (rst_bist_n),
    .run          (march_run),
    .done         (march_done),
    .fail         (march_fail),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .rd_data      (sram_rd_data),
    .scan_en      (scan_en)
  );

  // receivers
  logic [SLICES-1:0] dump_rd_en;
  logic [SLICES-1:0] dump_wr_en;
  logic [7:0]        dump_wr_addr [SLICES];
  logic [7:0]        filtered [SLICES];

  for (genvar r = 0; r < SLICES; r++) begin : gen_receiver
    logic [7:0]  dump_rd_addr;
    logic [31:0] dump_wr_data;
    logic        port_a_en;
    logic [7:0]  port_a_addr;

    rx_slice u_slice (
      .clk          (clk_sample),
      .rst_n        (rst_sample_n),
      .sample       (rx_data_reg[6*r +: 6]),
      .filtered     (filtered[r]),
      .coef_write   (coef_write[r]),
      .thr_write    (thr_write[r]),
      .write_data   (cfg_data_reg),
      .apply        (apply_reg),
      .revert       (revert_reg),
      .ref_negative (tap_negative),
      .ref_large    (tap_large),
      .integrate    (integrate_aligned),
      .dump_start   (dump_start),
      .dump_state   (dump_state_reg),
      .dump_half    (dump_half_reg),
      .dump_first   (dump_first_reg),
      .rd_en        (dump_rd_en[r]),
      .rd_addr      (dump_rd_addr),
      .rd_data      (sram_rd_data[32*r +: 32]),
      .wr_en        (dump_wr_en[r]),
      .wr_addr      (dump_wr_addr[r]),
      .wr_data      (dump_wr_data),
      .scan_en      (scan_en)
    );

    // port A: the dump has priority over the responder
    assign port_a_en = dump_rd_en[r] || response_rd_en[r];
    assign port_a_addr = dump_rd_en[r] ? dump_rd_addr : response_rd_addr;

    sram_2p_256x32 u_sram (
      .rd_clk       (clk_sample),
      .wr_clk       (clk_sample),
      .rd_en        (port_a_en),
      .rd_addr      (port_a_addr),
      .rd_data      (sram_rd_data[32*r +: 32]),
      .wr_en        (dump_wr_en[r]),
      .wr_addr      (dump_wr_addr[r]),
      .wr_data      (dump_wr_data),
      .bist_en      (bist_en),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .scan_en      (scan_en)
    );
  end

  // aligned output registers
  always_ff @(posedge clk_sample) begin
    for (int r = 0; r < SLICES; r++) begin
      aligned_data[8*r +: 8] <= filtered[r];
    end
  end

  // scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^{scan_mode, scan_in};
  assign scan_out = '0;

  // dump deadline and port A use
  // The last write of a dump must land before the next correlation window can start, and the
  // readout sequencer keeps its reads out of the dump.
  localparam int DUMP_WINDOW = ONEBIT_LAGS / 2 + BLANK_CYCLES + ONEBIT_LAGS / 2;

  logic [6:0] dump_age;
  logic       dump_last_write;

  assign dump_last_write = dump_wr_en[0] && dump_wr_addr[0][4:0] == 5'(LAG_WORDS - 1);

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      dump_age <= '1;
    end else begin
      if (dump_reg) begin
        dump_age <= 7'd1;
      end else if (dump_age != '1) begin
        dump_age <= dump_age + 7'd1;
      end
      assert (!dump_last_write || dump_age < 7'(DUMP_WINDOW))
        else $error("rxquad: dump of %0d words ends %0d cycles after ctl_dump, limit %0d", LAG_WORDS,
                    dump_age + 7'd1, DUMP_WINDOW);
      assert ((dump_rd_en & response_rd_en) == '0)
        else $error("rxquad: readout request during a dump");
    end
  end

endmodule
