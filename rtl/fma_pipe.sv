// FP32 fused multiply-add d = a * b + c, rounded once to nearest even, in five stages
//
// We form the significand product in carry-save form with a Booth tree and align the
// addend against it in a 76-bit window, which holds the addend up to 26 bits above the
// product and two guard bits below it. The sum is resolved to its magnitude, normalized
// by a leading zero count that stops at the subnormal boundary, and rounded.

module fma_pipe (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_d
);

  localparam int WINDOW = 76;
  localparam int SUM    = WINDOW + 1;
  localparam int GUARD  = 2;

  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

  // Valid pipeline
  logic [5:1] valid;

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else     valid <= {valid[4:1], in_valid};
  end

  assign out_valid = valid[5];

  // Stage 1: unpack, align control, partial products
  logic        a_sign, b_sign, c_sign;
  logic [7:0]  a_field, b_field, c_field;
  logic [7:0]  a_exponent, b_exponent, c_exponent;
  logic [23:0] a_mantissa, b_mantissa, c_mantissa;
  logic        a_zero, b_zero, c_zero;
  logic        a_infinite, b_infinite, c_infinite;
  logic        a_nan, b_nan, c_nan;

  assign {a_sign, a_field} = in_a[31:23];
  assign {b_sign, b_field} = in_b[31:23];
  assign {c_sign, c_field} = in_c[31:23];

  // Subnormals take exponent 1 and no hidden bit
  assign a_exponent = (a_field == 8'd0) ? 8'd1 : a_field;
  assign b_exponent = (b_field == 8'd0) ? 8'd1 : b_field;
  assign c_exponent = (c_field == 8'd0) ? 8'd1 : c_field;

  assign a_mantissa = {a_field != 8'd0, in_a[22:0]};
  assign b_mantissa = {b_field != 8'd0, in_b[22:0]};
  assign c_mantissa = {c_field != 8'd0, in_c[22:0]};

  assign a_zero = (in_a[30:0] == 31'd0);
  assign b_zero = (in_b[30:0] == 31'd0);
  assign c_zero = (in_c[30:0] == 31'd0);

  assign a_infinite = (a_field == 8'hff) && (in_a[22:0] == 23'd0);
  assign b_infinite = (b_field == 8'hff) && (in_b[22:0] == 23'd0);
  assign c_infinite = (c_field == 8'hff) && (in_c[22:0] == 23'd0);

  assign a_nan = (a_field == 8'hff) && (in_a[22:0] != 23'd0);
  assign b_nan = (b_field == 8'hff) && (in_b[22:0] != 23'd0);
  assign c_nan = (c_field == 8'hff) && (in_c[22:0] != 23'd0);

  // Special results
  logic product_sign, subtract;
  logic product_infinite, special_nan, special_infinite, special_sign;

  assign product_sign     = a_sign ^ b_sign;
  assign subtract         = product_sign ^ c_sign;
  assign product_infinite = a_infinite | b_infinite;
  assign special_nan      = a_nan | b_nan | c_nan
                          | (a_infinite & b_zero) | (b_infinite & a_zero)
                          | (product_infinite & c_infinite & subtract);
  assign special_infinite = product_infinite | c_infinite;
  assign special_sign     = product_infinite ? product_sign : c_sign;

  // The addend LSB sits at window bit 52 - difference, so a difference of 0 puts the
  // addend two bits above the product MSB. The range flags compare the exponents
  // directly to stay off the carry chain of the difference.
  logic signed [10:0] difference;
  logic               addend_above, addend_below;

  assign difference   = 11'(a_exponent) + 11'(b_exponent) - 11'(c_exponent) - 11'sd100;
  assign addend_above = a_zero | b_zero
                      | (10'(a_exponent) + 10'(b_exponent) < 10'(c_exponent) + 10'd100);
  assign addend_below = 10'(a_exponent) + 10'(b_exponent) > 10'(c_exponent) + 10'd176;

  // Addend trailing zeros
  logic [4:0] addend_trailing;

  fma_lzc #(.WIDTH(24)) u_trailing (
    .value ({<<{c_mantissa}}),
    .count (addend_trailing)
  );

  logic [4:0][SUM-1:0] product_rows;

  fma_booth #(.WIDTH(SUM), .OFFSET(GUARD)) u_booth (
    .multiplicand (a_mantissa),
    .multiplier   (b_mantissa),
    .rows         (product_rows)
  );

  logic [4:0][SUM-1:0] s1_rows;
  logic [23:0]         s1_addend;
  logic [4:0]          s1_addend_trailing;
  logic                s1_addend_zero, s1_addend_above, s1_addend_below;
  logic signed [10:0]  s1_difference;
  logic [7:0]          s1_c_exponent;
  logic                s1_product_sign, s1_subtract;
  logic                s1_nan, s1_infinite, s1_special_sign;

  always_ff @(posedge clk) begin
    s1_rows            <= product_rows;
    s1_addend          <= c_mantissa;
    s1_addend_trailing <= addend_trailing;
    s1_addend_zero     <= c_zero;
    s1_addend_above    <= addend_above;
    s1_addend_below    <= addend_below;
    s1_difference      <= difference;
    s1_c_exponent      <= c_exponent;
    s1_product_sign    <= product_sign;
    s1_subtract        <= subtract;
    s1_nan             <= special_nan;
    s1_infinite        <= special_infinite;
    s1_special_sign    <= special_sign;
  end

  // Stage 2: align the addend and merge it into the product
  // An addend more than two bits above the product (or beside a zero product) stays at
  // the top of the window and sets the window's exponent. The product then lies below
  // the addend's round bit, so its true distance cannot change the rounding. The range
  // limits act behind the shifter to keep them off its select lines.
  logic [WINDOW-1:0] aligned;
  logic [WINDOW-1:0] addend_window;
  logic              addend_sticky;
  logic [SUM-1:0]    addend_row;
  logic              carry_in;
  logic [8:0]        top_exponent;

  assign aligned = {s1_addend, {(WINDOW-24){1'b0}}} >> s1_difference[6:0];

  always_comb begin
    if (s1_addend_above)      addend_window = {s1_addend, {(WINDOW-24){1'b0}}};
    else if (s1_addend_below) addend_window = '0;
    else                      addend_window = aligned;
  end

  // Addend bit i drops below the window where i < difference - 52
  assign addend_sticky = !s1_addend_above && !s1_addend_zero
                      && s1_difference > 11'(s1_addend_trailing) + 11'sd52;

  assign addend_row = {1'b0, addend_window} ^ {SUM{s1_subtract}};

  // Biased exponent of window bit 75
  assign top_exponent = s1_addend_above ? 9'(s1_c_exponent)
                                        : 9'(s1_difference + 11'(s1_c_exponent));

  // Subtraction adds the ones' complement of the addend. The missing +1 is left out
  // while addend bits were shifted out, so the window holds the floor of the exact sum.
  assign carry_in = s1_subtract & ~addend_sticky;

  function automatic logic [2*SUM-1:0] compress(logic [SUM-1:0] x, logic [SUM-1:0] y,
                                                  logic [SUM-1:0] z);
    logic [SUM-1:0] sum, carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Carry-save merge, addend last
  logic [SUM-1:0] merge_sum [4];
  logic [SUM-1:0] merge_carry [4];

  always_comb begin
    {merge_carry[0], merge_sum[0]} = compress(s1_rows[0], s1_rows[1], s1_rows[2]);
    {merge_carry[1], merge_sum[1]} = compress(merge_sum[0], merge_carry[0], s1_rows[3]);
    {merge_carry[2], merge_sum[2]} = compress(merge_sum[1], merge_carry[1], s1_rows[4]);
    {merge_carry[3], merge_sum[3]} = compress(merge_sum[2], merge_carry[2], addend_row);
  end

  logic [SUM-1:0] s2_sum, s2_carry;
  logic           s2_carry_in, s2_sticky;
  logic [8:0]     s2_top_exponent;
  logic           s2_product_sign, s2_subtract;
  logic           s2_nan, s2_infinite, s2_special_sign;

  always_ff @(posedge clk) begin
    s2_sum          <= merge_sum[3];
    s2_carry        <= merge_carry[3];
    s2_carry_in     <= carry_in;
    s2_sticky       <= addend_sticky;
    s2_top_exponent <= top_exponent;
    s2_product_sign <= s1_product_sign;
    s2_subtract     <= s1_subtract;
    s2_nan          <= s1_nan;
    s2_infinite     <= s1_infinite;
    s2_special_sign <= s1_special_sign;
  end

  // Stage 3: resolve the sum and take its magnitude
  logic [SUM-1:0]    positive;
  logic [WINDOW-1:0] negated;
  logic              negative;
  logic [WINDOW-1:0] magnitude;

  // A negative sum only arises with the carry-in set, so -(x + y + 1) = ~x + ~y + 1
  assign positive  = s2_sum + s2_carry + SUM'(s2_carry_in);
  assign negated   = ~s2_sum[WINDOW-1:0] + ~s2_carry[WINDOW-1:0] + WINDOW'(1);
  assign negative  = positive[SUM-1];
  assign magnitude = negative ? negated : positive[WINDOW-1:0];

  // The normalizing shift must stop at the subnormal boundary. A marker bit at window
  // bit 76 - top_exponent stops the leading zero count there, and we decode it a stage
  // early to keep it off the count.
  logic [WINDOW-1:0] boundary;

  always_comb begin
    boundary = '0;
    if (s2_top_exponent <= 9'(WINDOW))
      boundary[7'(WINDOW) - s2_top_exponent[6:0]] = 1'b1;
  end

  logic [WINDOW-1:0] s3_magnitude, s3_boundary;
  logic [8:0]        s3_top_exponent;
  logic              s3_sign, s3_zero_sign, s3_sticky;
  logic              s3_nan, s3_infinite, s3_special_sign;

  always_ff @(posedge clk) begin
    s3_magnitude    <= magnitude;
    s3_boundary     <= boundary;
    s3_top_exponent <= s2_top_exponent;
    s3_sign         <= s2_product_sign ^ negative;
    s3_zero_sign    <= s2_product_sign & ~s2_subtract;
    s3_sticky       <= s2_sticky;
    s3_nan          <= s2_nan;
    s3_infinite     <= s2_infinite;
    s3_special_sign <= s2_special_sign;
  end

  // Stage 4: normalize
  logic [6:0]        leading_zeros;
  logic [WINDOW-1:0] normalized;
  logic [12:0]       sticky_groups;
  logic              zero_magnitude;
  logic [8:0]        exponent;

  fma_lzc #(.WIDTH(WINDOW)) u_lzc (
    .value (s3_magnitude | s3_boundary),
    .count (leading_zeros)
  );

  assign normalized     = s3_magnitude << leading_zeros;
  assign zero_magnitude = (s3_magnitude == '0);
  assign exponent       = s3_top_exponent - 9'(leading_zeros);

  // Sticky bits, ORed by four
  always_comb begin
    for (int i = 0; i < 12; i++)
      sticky_groups[i] = |normalized[4*i +: 4];
    sticky_groups[12] = |normalized[WINDOW-26:48];
  end

  logic [23:0] s4_mantissa;
  logic        s4_guard;
  logic [12:0] s4_sticky_groups;
  logic        s4_sticky;
  logic [8:0]  s4_exponent;
  logic        s4_sign, s4_zero, s4_zero_sign;
  logic        s4_nan, s4_infinite, s4_special_sign;

  always_ff @(posedge clk) begin
    s4_mantissa      <= normalized[WINDOW-1 -: 24];
    s4_guard         <= normalized[WINDOW-25];
    s4_sticky_groups <= sticky_groups;
    s4_sticky        <= s3_sticky;
    s4_exponent      <= exponent;
    s4_sign          <= s3_sign;
    s4_zero          <= zero_magnitude;
    s4_zero_sign     <= s3_zero_sign;
    s4_nan           <= s3_nan;
    s4_infinite      <= s3_infinite;
    s4_special_sign  <= s3_special_sign;
  end

  // Stage 5: round and pack
  // Without the hidden bit the normalizing shift stopped at the subnormal boundary, where
  // the exponent is 1, so the field is 0. A rounding carry out of the fraction moves
  // into the exponent by itself, also from the largest subnormal to the smallest normal.
  logic        round_up;
  logic [8:0]  field;
  logic [31:0] rounded;
  logic        overflow;
  logic [31:0] result;

  assign round_up = s4_guard & (s4_sticky | (|s4_sticky_groups) | s4_mantissa[0]);
  assign field    = s4_mantissa[23] ? s4_exponent : 9'd0;
  assign rounded  = {field, s4_mantissa[22:0]} + 32'(round_up);
  assign overflow = (field > 9'd254) || (rounded[30:23] == 8'hff);

  always_comb begin
    if (s4_nan)           result = QUIET_NAN;
    else if (s4_infinite) result = {s4_special_sign, 8'hff, 23'd0};
    else if (s4_zero)     result = {s4_zero_sign, 31'd0};
    else if (overflow)    result = {s4_sign, 8'hff, 23'd0};
    else                  result = {s4_sign, rounded[30:0]};
  end

  always_ff @(posedge clk) out_d <= result;

endmodule
