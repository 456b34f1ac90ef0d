// One FMA lane with its accumulators, behind its own clock gate
//
// Stage 1 takes either a dispatched FMA from the operand registers or one MMA sub-operation k,
// whose A and B words come from a crossbar row entry and whose addend is accumulator (tile, k). The
// write stage delivers the FMA result to the bank write data, with the old word kept for an
// inactive thread of a read-modify-write, or updates the accumulator. An accumulator still in
// the write stage is forwarded to stage 1.

module fma_lane
  import cluster_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       enable,

  // Operands of a dispatched FMA
  input  logic [WORD_BITS-1:0]       operand_a,
  input  logic [WORD_BITS-1:0]       operand_b,
  input  logic [WORD_BITS-1:0]       operand_c,
  input  logic [WORD_BITS-1:0]       operand_old,

  // Stage 1
  input  logic                       start_valid,
  input  logic [2*MMA_CREDITS:0]     start_a_select,
  input  logic [2*MMA_CREDITS:0]     start_b_select,
  input  logic [2:0]                 start_c_select,
  input  logic [TILES*4-1:0]         start_acc_select,
  input  logic                       start_forward,
  input  logic [MMA_CREDITS-1:0][4*WORD_BITS-1:0] mma_words,

  // Write stage
  input  logic                       write_valid,
  input  logic                       write_acc,
  input  logic                       write_keep,
  input  logic [1:0]                 write_tile,
  input  logic [1:0]                 write_k,
  output logic [WORD_BITS-1:0]       result,

  // MMA_READ
  input  logic [1:0]                 read_tile,
  output logic [3:0][WORD_BITS-1:0]  read_words
);

  localparam logic [WORD_BITS-1:0] MINUS_ZERO = 32'h8000_0000;

  logic gated_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Operand registers and the old word, carried to the write stage
  logic [WORD_BITS-1:0] fma_a;
  logic [WORD_BITS-1:0] fma_b;
  logic [WORD_BITS-1:0] fma_c;
  logic [6:1][WORD_BITS-1:0] old_word;

  always_ff @(posedge gated_clk) begin
    fma_a         <= operand_a;
    fma_b         <= operand_b;
    fma_c         <= operand_c;
    old_word[1]   <= operand_old;
    old_word[6:2] <= old_word[5:1];
  end

  // Accumulators (tile, k) at index 4 tile + k
  logic [WORD_BITS-1:0] accumulator [TILES * 4];
  logic [WORD_BITS-1:0] out_d;
  logic                 out_valid;

  always_ff @(posedge gated_clk) begin
    if (write_acc) begin
      accumulator[{write_tile, write_k}] <= out_d;
    end
  end

  // Stage 1 operands. Each input is an AND-OR of its sources under registered one-hot selects,
  // and no select at all gives +0.
  logic [WORD_BITS-1:0] addend;
  logic [WORD_BITS-1:0] in_a;
  logic [WORD_BITS-1:0] in_b;
  logic [WORD_BITS-1:0] in_c;

  always_comb begin
    addend = '0;
    for (int i = 0; i < TILES * 4; i++) begin
      addend = addend | ({WORD_BITS{start_acc_select[i]}} & accumulator[i]);
    end
    if (start_forward & write_acc) begin
      addend = out_d;
    end
  end

  always_comb begin
    in_a = {WORD_BITS{start_a_select[0]}} & fma_a;
    in_b = {WORD_BITS{start_b_select[0]}} & fma_b;
    for (int e = 0; e < MMA_CREDITS; e++) begin
      for (int i = 0; i < 2; i++) begin
        in_a = in_a | ({WORD_BITS{start_a_select[1 + 2 * e + i]}} & mma_words[e][i * WORD_BITS +: WORD_BITS]);
        in_b = in_b | ({WORD_BITS{start_b_select[1 + 2 * e + i]}} & mma_words[e][(2 + i) * WORD_BITS +: WORD_BITS]);
      end
    end
    in_c = ({WORD_BITS{start_c_select[0]}} & fma_c)
         | ({WORD_BITS{start_c_select[1]}} & addend)
         | ({WORD_BITS{start_c_select[2]}} & MINUS_ZERO);
  end

  fma_pipe u_fma (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (start_valid),
    .in_a      (in_a),
    .in_b      (in_b),
    .in_c      (in_c),
    .out_valid (out_valid),
    .out_d     (out_d)
  );

  assign result = write_keep ? old_word[6] : out_d;

  // Accumulators of the MMA_READ tile
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_words[k] = accumulator[{read_tile, 2'(k)}];
    end
  end

  assert property (@(posedge clk) disable iff (rst) out_valid == write_valid);

endmodule
