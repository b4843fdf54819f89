`timescale 1ns / 1ps

module power_ports_tb;

  calcorr_tb bench ();

  // The power check plays the dumped ports on the routed netlist, so only the
  // top level of the design is dumped.
  string dump;

  initial begin
    if (!$value$plusargs("dump=%s", dump)) $fatal(1, "no +dump=FILE");
    $dumpfile(dump);
    $dumpvars(1, bench.dut);
  end

endmodule
