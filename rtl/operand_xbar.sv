// Operand broadcast crossbar
//
// The four 128-bit shares of a register row arrive from the slices, two cycles after the centre sent the
// crossbar pattern of the same MMA_STEP. The pattern is registered twice and turned into 16 word indices on
// the way, so that it meets the rows in their input registers. Each slice p then gets A_0 and A_1 of its
// block row for all its lanes, and each lane column q gets B_0 and B_1, from any of the 16 words of the row.

module operand_xbar
  import cluster_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,
  input  logic                    ctl_rst,

  input  logic                    ctl_valid,
  input  logic [3:0]              ctl_a_base,
  input  logic [3:0]              ctl_a_step,
  input  logic [3:0]              ctl_b_base,
  input  logic [3:0]              ctl_b_step,

  input  logic                    row0_valid,
  input  logic [SHARE_BITS-1:0]   row0_data,
  input  logic                    row1_valid,
  input  logic [SHARE_BITS-1:0]   row1_data,
  input  logic                    row2_valid,
  input  logic [SHARE_BITS-1:0]   row2_data,
  input  logic                    row3_valid,
  input  logic [SHARE_BITS-1:0]   row3_data,

  output logic                    opd0_valid,
  output logic [OPERAND_BITS-1:0] opd0_data,
  output logic                    opd1_valid,
  output logic [OPERAND_BITS-1:0] opd1_data,
  output logic                    opd2_valid,
  output logic [OPERAND_BITS-1:0] opd2_data,
  output logic                    opd3_valid,
  output logic [OPERAND_BITS-1:0] opd3_data
);

  localparam int SLICES = 4;
  localparam int WORDS  = SLICES * LANES;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ctl_rst;
  end

  // Pattern port register
  logic       pattern_valid;
  logic [3:0] a_base;
  logic [3:0] a_step;
  logic [3:0] b_base;
  logic [3:0] b_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      pattern_valid <= 1'b0;
    end else begin
      pattern_valid <= ctl_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_base <= ctl_a_base;
    a_step <= ctl_a_step;
    b_base <= ctl_b_base;
    b_step <= ctl_b_step;
  end

  // Word indices, one register later
  // Slice p takes A from words a_base + a_step (2p + j), lane column q takes B from b_base + b_step (2q + j).
  logic                                  index_valid;
  logic [SLICES-1:0][1:0][3:0]           a_index;
  logic [LANES-1:0][1:0][3:0]            b_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= pattern_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pattern_valid) begin
      for (int p = 0; p < SLICES; p++) begin
        for (int j = 0; j < 2; j++) begin
          a_index[p][j] <= a_base + 4'(a_step * 4'(2 * p + j));
        end
      end
      for (int q = 0; q < LANES; q++) begin
        for (int j = 0; j < 2; j++) begin
          b_index[q][j] <= b_base + 4'(b_step * 4'(2 * q + j));
        end
      end
    end
  end

  // Row input registers
  logic [SLICES-1:0]                 row_valid;
  logic [SLICES-1:0][SHARE_BITS-1:0] row_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= '0;
    end else begin
      row_valid <= {row3_valid, row2_valid, row1_valid, row0_valid};
    end
  end

  always_ff @(posedge clk) begin
    row_data <= {row3_data, row2_data, row1_data, row0_data};
  end

  // Word select
  // Word w of the row is thread w's register, held by slice w / 4 as its word w mod 4.
  logic [WORDS-1:0][WORD_BITS-1:0]       word;
  logic [SLICES-1:0][1:0][WORD_BITS-1:0] a_word;
  logic [LANES-1:0][1:0][WORD_BITS-1:0]  b_word;

  assign word = row_data;

  for (genvar j = 0; j < 2; j++) begin : g_pair
    for (genvar p = 0; p < SLICES; p++) begin : g_a
      assign a_word[p][j] = word[a_index[p][j]];
    end
    for (genvar q = 0; q < LANES; q++) begin : g_b
      assign b_word[q][j] = word[b_index[q][j]];
    end
  end

  // Operand output registers
  // Lane q of slice p gets A_0, A_1, B_0, B_1 from the low word up.
  logic [SLICES-1:0]                   opd_valid;
  logic [SLICES-1:0][OPERAND_BITS-1:0] opd_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      opd_valid <= '0;
    end else begin
      opd_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < SLICES; p++) begin
      for (int q = 0; q < LANES; q++) begin
        opd_data[p][4*WORD_BITS*q +: 4*WORD_BITS] <= {b_word[q][1], b_word[q][0], a_word[p][1], a_word[p][0]};
      end
    end
  end

  assign {opd3_valid, opd2_valid, opd1_valid, opd0_valid} = opd_valid;
  assign {opd3_data, opd2_data, opd1_data, opd0_data}     = opd_data;

  // Lockstep of the row grants in the five collector control copies
  assert property (@(posedge clk) disable iff (rst) row_valid == {SLICES{index_valid}});

endmodule
