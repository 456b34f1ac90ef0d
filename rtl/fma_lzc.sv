// Leading zero count by a binary tree

module fma_lzc #(
  parameter int WIDTH = 76,
  parameter int COUNT = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0] value,
  output logic [COUNT-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  // Ones below the value keep the count of an all-zero input at WIDTH
  logic [PADDED-1:0] padded;

  if (PADDED > WIDTH) begin : g_pad
    assign padded = {value, {(PADDED - WIDTH){1'b1}}};
  end else begin : g_nopad
    assign padded = value;
  end

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int NODES = PADDED >> l;
    logic [NODES-1:0]             found;
    logic [NODES-1:0][COUNT-1:0]  zeros;

    if (l == 0) begin : g_leaf
      assign found = padded;
      assign zeros = '0;
    end else begin : g_node
      for (genvar n = 0; n < NODES; n++) begin : g_merge
        logic upper;
        assign upper    = g_level[l-1].found[2*n+1];
        assign found[n] = upper | g_level[l-1].found[2*n];
        assign zeros[n] = upper ? g_level[l-1].zeros[2*n+1]
                                : g_level[l-1].zeros[2*n] | COUNT'(1 << (l - 1));
      end
    end
  end

  assign count = g_level[LEVELS].zeros[0];

endmodule
