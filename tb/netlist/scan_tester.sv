`timescale 1ns / 1ps

module scan_tester #(
  parameter int CHAINS = 8,
  parameter realtime PERIOD = 40.0,
  parameter int PATTERN_BITS = 256
) (
  output logic              shift_clock,
  output logic              reset_n,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int longest;
  int failed;
  logic [CHAINS-1:0] applied [];

  initial begin
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverted%0d=%%d", chain), inverted[chain])) begin
        $error("no length for chain %0d", chain);
        $display("CHECK FAIL scan shift");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    applied = new[longest + PATTERN_BITS];

    // resets pulsed once with scan held
    shift_clock = 1'b0;
    scan_in = '0;
    reset_n = 1'b0;
    repeat (4) begin
      #(PERIOD / 2) shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
    end
    reset_n = 1'b1;
    #(PERIOD);

    // scan_in changes at the falling edge and scan_out is read just ahead of
    // the rising edge, so bit n comes out before edge n + length
    for (int edge_count = 0; edge_count < longest + PATTERN_BITS; edge_count++) begin
      scan_in = CHAINS'($urandom);
      applied[edge_count] = scan_in;
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_count - length[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          if (scan_out[chain] !== (applied[bit_index][chain] ^ inverted[chain][0])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = bit_index;
            end
            mismatches[chain]++;
          end
        end
      end
      #1.0 shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("RESULT chain %0d length %0d bits %0d mismatches 0 ok", chain, length[chain], PATTERN_BITS);
      end else begin
        $display("RESULT chain %0d length %0d bits %0d mismatches %0d first at bit %0d FAIL",
                 chain, length[chain], PATTERN_BITS, mismatches[chain], first_mismatch[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d chains lose the pattern", failed, CHAINS);
      $display("CHECK FAIL scan shift");
    end else begin
      $display("CHECK PASS scan shift");
    end
    $finish;
  end

endmodule
