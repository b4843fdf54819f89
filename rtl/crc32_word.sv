module crc32_word (
  input  logic [31:0] crc_in,
  input  logic [31:0] data_in,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  always_comb begin
    logic [31:0] crc;
    crc = crc_in;
    for (int i = 31; i >= 0; i--) begin
      if (crc[31] ^ data_in[i]) begin
        crc = {crc[30:0], 1'b0} ^ POLY;
      end else begin
        crc = {crc[30:0], 1'b0};
      end
    end
    crc_out = crc;
  end

endmodule
