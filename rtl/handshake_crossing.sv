module handshake_crossing #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_clear,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_clear,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data,
  input  logic             scan_en
);

  logic             request;
  logic             acknowledge;
  logic             request_at_dst;
  logic             acknowledge_at_src;
  logic [WIDTH-1:0] held_data;

  // source side
  assign src_ready = !request && !acknowledge_at_src && !src_clear;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_clear) begin
      request <= 1'b0;
    end else if (src_valid && src_ready) begin
      request <= 1'b1;
    end else if (acknowledge_at_src) begin
      request <= 1'b0;
    end
  end

  // The held word has no reset, so that a source reset cannot change it while
  // the destination is taking it.
  logic held_load;
  logic held_clk;

  assign held_load = src_valid && src_ready;

  clock_gate u_gate_held (
    .clk         (src_clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .clk_gated   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= src_data;
  end

  sync_bit u_acknowledge_at_src (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_at_src)
  );

  // destination side
  sync_bit u_request_at_dst (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_at_dst)
  );

  logic take;
  logic take_load;
  logic take_clk;

  assign take = request_at_dst && !acknowledge && !dst_clear;

  // the reset opens the gate too, for a simulation that sees no reset edge
  assign take_load = !dst_rst_n || take;

  // The acknowledge rises when an item is taken and falls only once the item
  // has been used and its request withdrawn. A source cleared on its own side
  // then waits for an item that it can no longer see, instead of taking its
  // acknowledge as the answer to the next request. The source's clear lasts
  // longer than the round trip of an acknowledge raised by a request that the
  // clear withdrew, because the reset handshake answers only after a sample
  // clock edge at which that request is gone.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        dst_valid <= 1'b1;
        acknowledge <= 1'b1;
      end else begin
        if (dst_valid && dst_ready) begin
          dst_valid <= 1'b0;
        end
        if (acknowledge && !dst_valid && !request_at_dst) begin
          acknowledge <= 1'b0;
        end
      end
    end
  end

  clock_gate u_gate_take (
    .clk         (dst_clk),
    .enable      (take_load),
    .test_enable (scan_en),
    .clk_gated   (take_clk)
  );

  always_ff @(posedge take_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else begin
      dst_data <= held_data;
    end
  end

endmodule
