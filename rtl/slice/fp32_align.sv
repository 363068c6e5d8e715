// Right shift of a significand into a guard, round and sticky frame.
module fp32_align (
  input  logic [23:0] significand,
  input  logic [7:0]  shift,
  output logic [26:0] aligned
);

  logic [4:0]  amount;
  logic [25:0] shifted;
  logic [23:0] lost_mask;
  logic        sticky;

  // A shift of 27 or more leaves only the sticky bit. The shift is also taken modulo 256
  // when this operand is the larger one, and then the result is not used.
  assign amount = (shift > 8'd26) ? 5'd27 : shift[4:0];
  assign shifted = {significand, 2'b00} >> amount;

  // Bits shifted past the round position are those below bit (amount - 2) of the
  // significand.
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      lost_mask[bit_index] = (bit_index + 2) < int'(amount);
    end
  end

  assign sticky = |(significand & lost_mask);
  assign aligned = {shifted, sticky};

endmodule
