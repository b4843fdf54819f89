module ref_broadcast
  import calcorr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [5:0] ref_sample,
  input  logic [4:0] thr_ref,

  input  logic       integrate,
  input  logic       dump,
  input  logic [1:0] state,
  input  logic       half,
  input  logic       first,
  input  logic       apply,
  input  logic       revert,

  output logic [PARTITIONS-1:0][1:0] part_ref_q,
  output logic [PARTITIONS-1:0]      part_integrate,
  output logic [PARTITIONS-1:0]      part_dump,
  output logic [PARTITIONS-1:0][1:0] part_state,
  output logic [PARTITIONS-1:0]      part_half,
  output logic [PARTITIONS-1:0]      part_first,
  output logic [PARTITIONS-1:0]      part_apply,
  output logic [PARTITIONS-1:0]      part_revert
);

  // a west and an east branch register, each feeding two partitions
  localparam int BRANCHES = 2;

  typedef struct packed {
    logic [1:0] ref_q;
    logic       integrate;
    logic       dump;
    logic [1:0] state;
    logic       half;
    logic       first;
    logic       apply;
    logic       revert;
  } beat_t;

  // requantizer, in step with the sequencer's own control registers
  logic [5:0] magnitude;
  logic [1:0] ref_q;
  beat_t      centre;

  assign magnitude = ref_sample[5] ? -ref_sample : ref_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_q <= '0;
    end else begin
      ref_q[1] <= ref_sample[5];
      ref_q[0] <= (magnitude > {1'b0, thr_ref});
    end
  end

  assign centre.ref_q = ref_q;
  assign centre.integrate = integrate;
  assign centre.dump = dump;
  assign centre.state = state;
  assign centre.half = half;
  assign centre.first = first;
  assign centre.apply = apply;
  assign centre.revert = revert;

  // balanced tree
  beat_t [BRANCHES-1:0]   branch;
  beat_t [PARTITIONS-1:0] leaf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= '0;
      leaf <= '0;
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        branch[b] <= centre;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        leaf[p] <= branch[p * BRANCHES / PARTITIONS];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      part_ref_q[p] = leaf[p].ref_q;
      part_integrate[p] = leaf[p].integrate;
      part_dump[p] = leaf[p].dump;
      part_state[p] = leaf[p].state;
      part_half[p] = leaf[p].half;
      part_first[p] = leaf[p].first;
      part_apply[p] = leaf[p].apply;
      part_revert[p] = leaf[p].revert;
    end
  end

endmodule
