// Two-stage binary32 adder: align and add, then normalize and round.
module fp32_adder (
  input  logic        clk,

  // STAGE 1
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  input  logic        clear,

  // STAGE 2
  output logic [31:0] result
);

  // STAGE 1
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        sign_a;
  logic        sign_b;
  logic        zero_a;
  logic        zero_b;
  logic        nan_a;
  logic        nan_b;
  logic        infinity_a;
  logic        infinity_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [7:0]  difference_ab;
  logic [8:0]  difference_ba;
  logic        a_larger;
  logic [26:0] aligned_a;
  logic [26:0] aligned_b;
  logic [27:0] big_frame;
  logic [27:0] small_frame;
  logic        effective_subtract;
  logic [27:0] addend;
  logic [15:0] sum_low_wide;
  logic [14:0] sum_high_carry_wide;
  logic [13:0] sum_high;
  logic        nan;
  logic        infinity;

  // STAGE REGISTER
  logic [14:0] sum_low_q;
  logic [13:0] sum_high_q;
  logic [13:0] sum_high_carry_q;
  logic [7:0]  big_exponent_q;
  logic        big_sign_q;
  logic        nan_q;
  logic        infinity_q;
  logic        infinity_sign_q;
  logic        both_zero_q;
  logic        zero_sign_q;
  logic        clear_q;

  // STAGE 2
  logic [27:0]       sum_q;
  logic              rounded_path;
  logic [1:0]        top_shift;
  logic [27:0]       near_normalized;
  logic [23:0]       round_significand;
  logic              round_guard;
  logic              round_sticky;
  logic signed [9:0] round_exponent;
  logic [4:0]        leading_zeros;
  logic [27:0]       exact_normalized;
  logic signed [9:0] exact_exponent;
  logic              exact_zero;
  logic              special_nan;
  logic              special_infinity;
  logic              special_zero;
  logic              special_sign;
  logic [31:0]       round_result;
  logic [31:0]       exact_result;

  // UNPACK
  // Subnormal inputs are taken as zero with their sign.
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign sign_a = a[31];
  assign sign_b = b[31] ^ subtract;
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign nan_a = (exponent_a == 8'hFF) & (a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) & (b[22:0] != 23'd0);
  assign infinity_a = (exponent_a == 8'hFF) & (a[22:0] == 23'd0);
  assign infinity_b = (exponent_b == 8'hFF) & (b[22:0] == 23'd0);
  assign significand_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  assign nan = nan_a | nan_b | (infinity_a & infinity_b & (sign_a ^ sign_b));
  assign infinity = infinity_a | infinity_b;

  // ORDER
  // Both exponent differences are formed at once, and each operand is aligned as if it
  // were the smaller one, so the shifters do not wait for the magnitude compare.
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = {1'b0, exponent_b} - {1'b0, exponent_a};
  assign a_larger = difference_ba[8] | ((exponent_a == exponent_b) & (a[22:0] >= b[22:0]));

  // ALIGN
  fp32_align u_align_a (
    .significand (significand_a),
    .shift       (difference_ba[7:0]),
    .aligned     (aligned_a)
  );

  fp32_align u_align_b (
    .significand (significand_b),
    .shift       (difference_ab),
    .aligned     (aligned_b)
  );

  // ADD
  // The frame holds the significand, guard, round and one sticky bit for everything
  // shifted further. The sticky bit is subtracted like any other, which leaves every bit
  // that rounding looks at unchanged.
  assign big_frame = {1'b0, a_larger ? significand_a : significand_b, 3'b000};
  assign small_frame = {1'b0, a_larger ? aligned_b : aligned_a};
  // The upper half is added both with and without the carry of the lower half, and the
  // choice is made after the stage register. A subtraction never goes negative because
  // the frames are ordered by magnitude. A carry in enters as an extra low bit whose
  // other operand bit is one.
  assign effective_subtract = sign_a ^ sign_b;
  assign addend = effective_subtract ? ~small_frame : small_frame;

  prefix_adder #(
    .WIDTH (16)
  ) u_low_add (
    .a   ({1'b0, big_frame[13:0], 1'b1}),
    .b   ({1'b0, addend[13:0], effective_subtract}),
    .sum (sum_low_wide)
  );

  prefix_adder #(
    .WIDTH (14)
  ) u_high_add (
    .a   (big_frame[27:14]),
    .b   (addend[27:14]),
    .sum (sum_high)
  );

  prefix_adder #(
    .WIDTH (15)
  ) u_high_carry_add (
    .a   ({big_frame[27:14], 1'b1}),
    .b   ({addend[27:14], 1'b1}),
    .sum (sum_high_carry_wide)
  );

  // STAGE REGISTER
  always_ff @(posedge clk) begin
    sum_low_q <= sum_low_wide[15:1];
    sum_high_q <= sum_high;
    sum_high_carry_q <= sum_high_carry_wide[14:1];
    big_exponent_q <= a_larger ? exponent_a : exponent_b;
    big_sign_q <= a_larger ? sign_a : sign_b;
    nan_q <= nan;
    infinity_q <= infinity;
    infinity_sign_q <= infinity_a ? sign_a : sign_b;
    both_zero_q <= zero_a & zero_b;
    zero_sign_q <= sign_a & sign_b;
    clear_q <= clear;
  end

  // CARRY SELECT
  assign sum_q = {sum_low_q[14] ? sum_high_carry_q : sum_high_q, sum_low_q[13:0]};

  // ROUNDED PATH
  // A carry, no shift or a one-bit left shift covers every sum that has bits below the
  // significand. A deeper cancellation only happens for exponents at most one apart and
  // leaves an exact result, so that path skips rounding.
  assign rounded_path = |sum_q[27:25];
  assign top_shift = sum_q[27] ? 2'd0 : (sum_q[26] ? 2'd1 : 2'd2);
  assign near_normalized = sum_q << top_shift;
  assign round_significand = near_normalized[27:4];
  assign round_guard = near_normalized[3];
  assign round_sticky = |near_normalized[2:0];
  assign round_exponent = signed'({2'b00, big_exponent_q} + 10'd1 - {8'd0, top_shift});

  // EXACT PATH
  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (sum_q[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  end

  assign exact_normalized = sum_q << leading_zeros;
  assign exact_exponent = signed'({2'b00, big_exponent_q} + 10'd1 - {5'd0, leading_zeros});
  assign exact_zero = sum_q == 28'd0;

  // SPECIAL VALUES
  // An exact cancellation gives +0, and two zeros give -0 only when both are negative.
  assign special_nan = nan_q & ~clear_q;
  assign special_infinity = infinity_q & ~nan_q & ~clear_q;
  assign special_zero = clear_q | both_zero_q | exact_zero;
  assign special_sign = ~clear_q & (infinity_q ? infinity_sign_q : (both_zero_q & zero_sign_q));

  // ROUND
  fp32_round u_round (
    .sign             (big_sign_q),
    .exponent         (round_exponent),
    .significand      (round_significand),
    .guard            (round_guard),
    .sticky           (round_sticky),
    .special_nan      (special_nan),
    .special_infinity (special_infinity),
    .special_zero     (special_zero),
    .special_sign     (special_sign),
    .result           (round_result)
  );

  fp32_round u_exact (
    .sign             (big_sign_q),
    .exponent         (exact_exponent),
    .significand      (exact_normalized[27:4]),
    .guard            (1'b0),
    .sticky           (1'b0),
    .special_nan      (special_nan),
    .special_infinity (special_infinity),
    .special_zero     (special_zero),
    .special_sign     (special_sign),
    .result           (exact_result)
  );

  assign result = rounded_path ? round_result : exact_result;

endmodule
