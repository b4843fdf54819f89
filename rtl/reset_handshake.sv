module reset_handshake (
  input  logic clk_sample,
  input  logic rst_sample_n,
  input  logic clk_link,
  input  logic rst_link_n,
  output logic sample_clear,
  output logic link_clear,
  output logic fifo_flush
);

  logic sample_answered;
  logic sample_request;
  logic sample_acknowledge;
  logic sample_running;
  logic link_request_at_sample;
  logic link_acknowledge_at_sample;
  logic link_answered;
  logic link_request;
  logic link_acknowledge;
  logic sample_request_at_link;
  logic sample_acknowledge_at_link;

  // Each side leaves its own reset asking the other side to clear. The request
  // holds until the other side has answered, so a reset shorter than a cycle of
  // the other clock is still seen, and each side moves only once its own request
  // has been answered and withdrawn and no request of the other side is open.

  // sample side
  sync_bit u_link_request_at_sample (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (link_request),
    .q     (link_request_at_sample)
  );

  sync_bit u_link_acknowledge_at_sample (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (link_acknowledge),
    .q     (link_acknowledge_at_sample)
  );

  assign sample_request = !sample_answered;
  assign sample_clear = sample_request || link_acknowledge_at_sample || link_request_at_sample;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      sample_answered <= 1'b0;
      sample_acknowledge <= 1'b0;
      sample_running <= 1'b0;
      fifo_flush <= 1'b0;
    end else begin
      if (link_acknowledge_at_sample) begin
        sample_answered <= 1'b1;
      end
      sample_acknowledge <= link_request_at_sample;
      sample_running <= !sample_clear;
      fifo_flush <= link_request_at_sample && (fifo_flush || sample_running);
    end
  end

  // link side
  sync_bit u_sample_request_at_link (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (sample_request),
    .q     (sample_request_at_link)
  );

  sync_bit u_sample_acknowledge_at_link (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (sample_acknowledge),
    .q     (sample_acknowledge_at_link)
  );

  assign link_request = !link_answered;
  assign link_clear = link_request || sample_acknowledge_at_link || sample_request_at_link;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_answered <= 1'b0;
      link_acknowledge <= 1'b0;
    end else begin
      if (sample_acknowledge_at_link) begin
        link_answered <= 1'b1;
      end
      link_acknowledge <= sample_request_at_link;
    end
  end

endmodule
