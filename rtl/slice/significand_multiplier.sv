// Product of a 24-bit significand and six radix-4 Booth digits, reduced in carry-save form.
module significand_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [5:0]  one,
  input  logic [5:0]  two,
  input  logic [5:0]  negative,
  output logic [34:0] product
);

  logic [24:0] magnitude [6];
  logic [34:0] term [6];
  logic [34:0] row [6];
  logic [34:0] sum_a;
  logic [34:0] carry_a;
  logic [34:0] sum_b;
  logic [34:0] carry_b;
  logic [34:0] sum_c;
  logic [34:0] carry_c;
  logic [34:0] sum_d;
  logic [34:0] carry_d;

  // PARTIAL PRODUCTS
  // The top digit is never negative and needs no correction bit. Each other digit's +1
  // sits in a free low bit of the next row.
  for (genvar digit = 0; digit < 6; digit++) begin : g_digit
    assign magnitude[digit] = one[digit] ? {1'b0, multiplicand} : (two[digit] ? {multiplicand, 1'b0} : 25'd0);
    assign term[digit] = {{10{negative[digit]}}, magnitude[digit] ^ {25{negative[digit]}}};

    if (digit == 0) begin : g_first
      assign row[digit] = term[digit];
    end else begin : g_next
      assign row[digit] = (term[digit] << (2 * digit)) | (35'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  // CARRY-SAVE TREE
  assign sum_a = row[0] ^ row[1] ^ row[2];
  assign carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum_b = row[3] ^ row[4] ^ row[5];
  assign carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

  // FINAL ADD
  prefix_adder #(
    .WIDTH (35)
  ) u_final_add (
    .a   (sum_d),
    .b   (carry_d),
    .sum (product)
  );

endmodule
