// Round-robin grant of one bank among the eight collectors

module bank_arbiter
  import cluster_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [COLLECTORS-1:0] request,
  input  logic                  blocked,
  output logic [COLLECTORS-1:0] grant
);

  // Collectors at or after the pointer
  logic [COLLECTORS-1:0] after_pointer;
  logic [COLLECTORS-1:0] masked;
  logic [COLLECTORS-1:0] pick;
  logic [COLLECTORS-1:0] after_grant;

  function automatic logic [COLLECTORS-1:0] lowest(input logic [COLLECTORS-1:0] vector);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < COLLECTORS; i++) begin
      lowest[i] = vector[i] & !seen;
      seen      = seen | vector[i];
    end
  endfunction

  assign masked = request & after_pointer;
  assign pick   = (masked != '0) ? lowest(masked) : lowest(request);
  assign grant  = blocked ? '0 : pick;

  // Pointer moves past the granted collector
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < COLLECTORS; i++) begin
      after_grant[i] = passed;
      passed         = passed | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_pointer <= '1;
    end else if (grant != '0) begin
      after_pointer <= after_grant;
    end
  end

endmodule
