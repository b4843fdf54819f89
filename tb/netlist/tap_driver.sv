`timescale 1ns / 1ps

module tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  logic unused;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // tms and tdi change at the falling edge of tck, and tdo is read at the
  // rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int steps);
    for (int count = 0; count < steps; count++) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  // from run-test/idle back to run-test/idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int position = 0; position < 4; position++) begin
      step(position == 3, value[position], captured[position]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int bits, input logic [31:0] value, output logic [31:0] captured);
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int position = 0; position < bits; position++) begin
      step(position == bits - 1, value[position], captured[position]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

endmodule
