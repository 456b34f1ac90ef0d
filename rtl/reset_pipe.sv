// Reset pipe of the centre

module reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic partition_rst,
  output logic core_rst,
  output logic reset_any
);

  logic pin_rst;

  always_ff @(posedge clk) begin
    pin_rst       <= ~rst_n;
    partition_rst <= pin_rst;
    core_rst      <= partition_rst;
  end

  // Port readies stay low from the first low sample until every stage is clear
  assign reset_any = ~rst_n | pin_rst | partition_rst | core_rst;

endmodule
