// Two-port 256x32 SRAM with the kit's pins and the kit's behavioural core,
// and one cell that the testbench can hold stuck. With no target set it
// behaves as the kit's functional model.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  string path = "";
  bit selected = 0;
  logic [7:0] stuck_address = 8'd0;
  logic [31:0] stuck_mask = 32'd0;
  logic [31:0] stuck_bits = 32'd0;

  // Netlists escape the flattened names and may prefix them, so the target's
  // parts are found in order, each ending a part of the path, the last at its end.
  function automatic string plain(string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++)
      if (name[i] != "\\" && name[i] != " ") result = {result, name.substr(i, i)};
    return result;
  endfunction

  function automatic bit path_matches(string name, string target);
    int position;
    int start;
    int stop;
    bit found;
    if (target.len() == 0) return 0;
    position = 0;
    start = 0;
    while (start <= target.len()) begin
      stop = start;
      while (stop < target.len() && target[stop] != ".") stop++;
      found = 0;
      for (int i = position; i + stop - start <= name.len() && !found; i++) begin
        if (name.substr(i, i + stop - start - 1) == target.substr(start, stop - 1)
            && (i + stop - start == name.len() || name[i + stop - start] == ".")) begin
          found = 1;
          position = i + stop - start;
        end
      end
      if (!found) return 0;
      start = stop + 1;
    end
    return position == name.len();
  endfunction

  initial begin
    path = plain($sformatf("%m"));
    forever begin
      @(sram_fault::serial);
      selected = path_matches(path, plain(sram_fault::target));
      stuck_address = 8'(sram_fault::address);
      stuck_mask = selected ? 32'd1 << sram_fault::bit_index : 32'd0;
      stuck_bits = sram_fault::value ? stuck_mask : 32'd0;
      if (selected) sram_fault::taken++;
    end
  end

  // a write to the stuck cell stores the stuck value in its bit
  wire [31:0] a_din_stored = A_ADDR == stuck_address ? (A_DIN & ~stuck_mask) | stuck_bits : A_DIN;
  wire [31:0] a_bist_din_stored = A_BIST_ADDR == stuck_address ? (A_BIST_DIN & ~stuck_mask) | stuck_bits : A_BIST_DIN;
  wire [31:0] b_din_stored = B_ADDR == stuck_address ? (B_DIN & ~stuck_mask) | stuck_bits : B_DIN;
  wire [31:0] b_bist_din_stored = B_BIST_ADDR == stuck_address ? (B_BIST_DIN & ~stuck_mask) | stuck_bits : B_BIST_DIN;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) u_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(a_din_stored),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(a_bist_din_stored),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DLY(B_DLY),
    .B_DIN(b_din_stored),
    .B_DOUT(B_DOUT),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(b_bist_din_stored),
    .B_BIST_BM(B_BIST_BM)
  );

endmodule
