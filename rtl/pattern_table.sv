// Crossbar pattern per collector and the crossbar control register

module pattern_table
  import cluster_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 alloc,
  input  logic [COLL_BITS-1:0] alloc_coll,
  input  logic [15:0]          alloc_pattern,

  input  logic                 ev_mma_valid,
  input  logic                 ev_mma_row,
  input  logic [COLL_BITS-1:0] ev_mma_coll,

  output logic                 xb_valid,
  output logic [3:0]           xb_a_base,
  output logic [3:0]           xb_a_step,
  output logic [3:0]           xb_b_base,
  output logic [3:0]           xb_b_step
);

  logic [COLLECTORS-1:0][15:0] pattern;
  logic                        row_grant;

  always_ff @(posedge clk) begin
    if (alloc) begin
      pattern[alloc_coll] <= alloc_pattern;
    end
  end

  // Loaded in the grant cycle, so the crossbar sees it one cycle ahead of the rows
  assign row_grant = ev_mma_valid & ev_mma_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      xb_valid <= 1'b0;
    end else begin
      xb_valid <= row_grant;
    end
  end

  // The crossbar reads the pattern only with its valid, so it is loaded every cycle
  always_ff @(posedge clk) begin
    {xb_b_step, xb_b_base, xb_a_step, xb_a_base} <= pattern[ev_mma_coll];
  end

endmodule
