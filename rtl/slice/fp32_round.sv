// Round to nearest even, flush of tiny results and special values of one binary32 result.
module fp32_round (
  input  logic              sign,
  input  logic signed [9:0] exponent,
  input  logic [23:0]       significand,
  input  logic              guard,
  input  logic              sticky,
  input  logic              special_nan,
  input  logic              special_infinity,
  input  logic              special_zero,
  input  logic              special_sign,
  output logic [31:0]       result
);

  logic        round_up;
  logic [22:0] significand_next;
  logic        carry;
  logic [22:0] fraction;
  logic [7:0]  exponent_next;
  logic [7:0]  exponent_field;
  logic        tiny;
  logic        keep_min_normal;
  logic        overflow;

  // The increment is formed beside the round decision and selected by it.
  assign round_up = guard & (sticky | significand[0]);
  assign significand_next = significand[22:0] + 23'd1;
  assign carry = round_up & (&significand);
  assign fraction = round_up ? significand_next : significand[22:0];
  assign exponent_next = exponent[7:0] + 8'd1;
  assign exponent_field = carry ? exponent_next : exponent[7:0];
  assign overflow = (exponent > 10'sd254) | ((exponent == 10'sd254) & carry);

  // A result below 2^-126 is rounded at subnormal precision first. At exponent field 0
  // only a significand of 23 fraction ones rounds up to 2^-126, whatever the lower bits.
  // Every other tiny result becomes a zero of its sign.
  assign tiny = exponent < 10'sd1;
  assign keep_min_normal = (exponent == 10'sd0) & (&significand);

  always_comb begin
    if (special_nan) begin
      result = 32'h7FC0_0000;
    end else if (special_infinity) begin
      result = {special_sign, 8'hFF, 23'd0};
    end else if (special_zero) begin
      result = {special_sign, 31'd0};
    end else if (tiny) begin
      result = keep_min_normal ? {sign, 8'd1, 23'd0} : {sign, 31'd0};
    end else if (overflow) begin
      result = {sign, 8'hFF, 23'd0};
    end else begin
      result = {sign, exponent_field, fraction};
    end
  end

endmodule
