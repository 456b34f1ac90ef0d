// Simulation model of the kit SRAM macro fakeram_256x128
//
// A write stores the word as given, and a read returns the old word after the edge. The output
// holds while ce_in is low and is unknown after a write.

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
