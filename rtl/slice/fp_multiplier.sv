// Two-stage product of a binary32 value and a binary16 record value converted exactly.
module fp_multiplier (
  input  logic        clk,

  // STAGE A
  input  logic [15:0] half,

  // STAGE B
  input  logic [31:0] single,
  output logic [31:0] product
);

  // STAGE A
  logic [4:0]  half_exponent_field;
  logic [9:0]  half_fraction;
  logic        half_subnormal;
  logic [3:0]  fraction_leading_zeros;
  logic [10:0] half_significand;
  logic [5:0]  half_exponent;
  logic [12:0] window;
  logic [5:0]  digit_one;
  logic [5:0]  digit_two;
  logic [5:0]  digit_negative;
  logic [3:0]  half_trailing_zeros;

  // STAGE REGISTER
  logic        half_sign_q;
  logic [5:0]  digit_one_q;
  logic [5:0]  digit_two_q;
  logic [5:0]  digit_negative_q;
  logic [3:0]  half_trailing_zeros_q;
  logic [5:0]  half_exponent_q;
  logic        half_zero_q;
  logic        half_infinity_q;
  logic        half_nan_q;

  // STAGE B
  logic [7:0]        single_exponent;
  logic              single_zero;
  logic              single_nan;
  logic              single_infinity;
  logic [34:0]       significand_product;
  logic              nan;
  logic              infinity;
  logic              zero;
  logic              sign;
  logic [4:0]        single_trailing_zeros;
  logic [5:0]        product_trailing_zeros;
  logic signed [9:0] exponent_low;
  logic signed [9:0] exponent_high;
  logic [31:0]       product_low;
  logic [31:0]       product_high;

  // UNPACK
  // A binary16 subnormal is normalized here, because every binary16 value is a normal
  // binary32 value. The exponent is unbiased and the significand has its leading one in bit 10.
  assign half_exponent_field = half[14:10];
  assign half_fraction = half[9:0];
  assign half_subnormal = (half_exponent_field == 5'd0) & (half_fraction != 10'd0);

  always_comb begin
    fraction_leading_zeros = 4'd9;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (half_fraction[bit_index]) begin
        fraction_leading_zeros = 4'(9 - bit_index);
      end
    end
  end

  assign half_significand = half_subnormal ? ({half_fraction, 1'b0} << fraction_leading_zeros) : {1'b1, half_fraction};
  assign half_exponent = half_subnormal ? (6'd49 - {2'd0, fraction_leading_zeros}) : ({1'b0, half_exponent_field} - 6'd15);

  // TRAILING ZEROS
  // The exact product has as many trailing zeros as its two significands together, which
  // gives the sticky bit without waiting for the final add.
  always_comb begin
    half_trailing_zeros = 4'd10;
    for (int bit_index = 10; bit_index >= 0; bit_index--) begin
      if (half_significand[bit_index]) begin
        half_trailing_zeros = 4'(bit_index);
      end
    end
  end

  // BOOTH DIGITS
  // Bit 11 of the significand is zero, so the top digit is never negative.
  assign window = {1'b0, half_significand, 1'b0};

  for (genvar digit = 0; digit < 6; digit++) begin : g_digit
    assign digit_one[digit] = window[2*digit+1] ^ window[2*digit];
    assign digit_two[digit] = (window[2*digit+2] & ~window[2*digit+1] & ~window[2*digit]) | (~window[2*digit+2] & window[2*digit+1] & window[2*digit]);
    assign digit_negative[digit] = window[2*digit+2];
  end

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    half_sign_q <= half[15];
    digit_one_q <= digit_one;
    digit_two_q <= digit_two;
    digit_negative_q <= digit_negative;
    half_trailing_zeros_q <= half_trailing_zeros;
    half_exponent_q <= half_exponent;
    half_zero_q <= (half_exponent_field == 5'd0) & (half_fraction == 10'd0);
    half_infinity_q <= (half_exponent_field == 5'd31) & (half_fraction == 10'd0);
    half_nan_q <= (half_exponent_field == 5'd31) & (half_fraction != 10'd0);
  end

  // SPECIAL VALUES
  // Subnormal binary32 inputs are taken as zero with their sign.
  assign single_exponent = single[30:23];
  assign single_zero = single_exponent == 8'd0;
  assign single_nan = (single_exponent == 8'hFF) & (single[22:0] != 23'd0);
  assign single_infinity = (single_exponent == 8'hFF) & (single[22:0] == 23'd0);
  assign nan = single_nan | half_nan_q | (single_infinity & half_zero_q) | (single_zero & half_infinity_q);
  assign infinity = single_infinity | half_infinity_q;
  assign zero = single_zero | half_zero_q;
  assign sign = single[31] ^ half_sign_q;

  // SIGNIFICAND PRODUCT
  significand_multiplier u_significand_multiplier (
    .multiplicand ({1'b1, single[22:0]}),
    .one          (digit_one_q),
    .two          (digit_two_q),
    .negative     (digit_negative_q),
    .product      (significand_product)
  );

  always_comb begin
    single_trailing_zeros = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (single[bit_index]) begin
        single_trailing_zeros = 5'(bit_index);
      end
    end
  end

  assign product_trailing_zeros = {1'b0, single_trailing_zeros} + {2'b00, half_trailing_zeros_q};

  // NORMALIZE AND ROUND
  // The leading one is in bit 34 or 33 and is known last, so both cases are rounded and
  // the choice is made at the end.
  assign exponent_low = signed'({2'b00, single_exponent} + {{4{half_exponent_q[5]}}, half_exponent_q});
  assign exponent_high = exponent_low + 10'sd1;

  fp32_round u_round_low (
    .sign             (sign),
    .exponent         (exponent_low),
    .significand      (significand_product[33:10]),
    .guard            (significand_product[9]),
    .sticky           (product_trailing_zeros < 6'd9),
    .special_nan      (nan),
    .special_infinity (infinity & ~nan),
    .special_zero     (zero),
    .special_sign     (sign),
    .result           (product_low)
  );

  fp32_round u_round_high (
    .sign             (sign),
    .exponent         (exponent_high),
    .significand      (significand_product[34:11]),
    .guard            (significand_product[10]),
    .sticky           (product_trailing_zeros < 6'd10),
    .special_nan      (nan),
    .special_infinity (infinity & ~nan),
    .special_zero     (zero),
    .special_sign     (sign),
    .result           (product_high)
  );

  assign product = significand_product[34] ? product_high : product_low;

endmodule
