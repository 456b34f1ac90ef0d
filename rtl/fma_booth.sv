// Partial products of a 24 x 24 bit significand product, reduced to five rows
//
// The 23 fraction bits are multiplied by radix-4 Booth digits. The hidden bits come
// from the exponent fields and arrive late, so their terms are two plain rows that
// join the tree after its first level. The rows sit OFFSET bits up in a WIDTH-bit
// window and add up to the product modulo 2^WIDTH.

module fma_booth #(
  parameter int WIDTH  = 77,
  parameter int OFFSET = 2
) (
  input  logic [23:0]           multiplicand,
  input  logic [23:0]           multiplier,
  output logic [4:0][WIDTH-1:0] rows
);

  localparam int DIGITS = 12;

  // With their sign extension ones the Booth rows add up to the fraction product plus
  // 2^48 (before OFFSET), and ones from bit 48 upward take that away modulo 2^WIDTH.
  localparam logic [WIDTH-1:0] CORRECTION = ~((WIDTH'(1) << (48 + OFFSET)) - WIDTH'(1));

  logic [22:0]       fraction;
  logic [24:0]       digits;
  logic [DIGITS-1:0] one, two, negative;
  logic [23:0]       selected [DIGITS];
  logic [WIDTH-1:0]  partial  [DIGITS];
  logic [WIDTH-1:0]  hidden_multiplicand, hidden_multiplier;

  assign fraction = multiplicand[22:0];
  assign digits   = {1'b0, multiplier[22:0], 1'b0};

  // Booth recoding
  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      one[i]      = digits[2*i+1] ^ digits[2*i];
      two[i]      = (digits[2*i+2] & ~digits[2*i+1] & ~digits[2*i])
                  | (~digits[2*i+2] & digits[2*i+1] & digits[2*i]);
      negative[i] = digits[2*i+2];
    end
  end

  // Partial products in ones' complement
  always_comb begin
    for (int i = 0; i < DIGITS; i++)
      selected[i] = (({24{one[i]}} & {1'b0, fraction}) | ({24{two[i]}} & {fraction, 1'b0}))
                  ^ {24{negative[i]}};
  end

  // Rows with sign extension and the increment of the row below
  always_comb begin
    partial[0] = CORRECTION
               | (WIDTH'({~negative[0], negative[0], negative[0], selected[0]}) << OFFSET);
    for (int i = 1; i < DIGITS; i++)
      partial[i] = (WIDTH'({1'b1, ~negative[i], selected[i]}) << (2*i + OFFSET))
                 | (WIDTH'(negative[i-1]) << (2*i - 2 + OFFSET));
  end

  // Hidden bit terms, the product of both hidden bits included in the first
  assign hidden_multiplicand = multiplicand[23] ? WIDTH'(multiplier) << (23 + OFFSET) : '0;
  assign hidden_multiplier   = multiplier[23] ? WIDTH'(fraction) << (23 + OFFSET) : '0;

  // Carry-save reduction, 12 to 8, then 10 to 7 to 5 rows
  function automatic logic [2*WIDTH-1:0] compress(logic [WIDTH-1:0] x, logic [WIDTH-1:0] y,
                                                    logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum, carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [7];

  always_comb begin
    for (int i = 0; i < 4; i++)
      {level1[2*i+1], level1[2*i]} = compress(partial[3*i], partial[3*i+1], partial[3*i+2]);

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level2[5], level2[4]} = compress(level1[6], level1[7], hidden_multiplicand);
    level2[6] = hidden_multiplier;

    {rows[1], rows[0]} = compress(level2[0], level2[1], level2[2]);
    {rows[3], rows[2]} = compress(level2[3], level2[4], level2[5]);
    rows[4] = level2[6];
  end

endmodule
