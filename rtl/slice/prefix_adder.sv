// Sklansky parallel-prefix adder without carry in or carry out.
module prefix_adder #(
  parameter int WIDTH = 35
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH <= 2) ? 1 : (WIDTH <= 4) ? 2 : (WIDTH <= 8) ? 3 : (WIDTH <= 16) ? 4 : (WIDTH <= 32) ? 5 : 6;

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate [LEVELS+1];
  logic [WIDTH-1:0] carry_propagate [LEVELS+1];

  // PREFIX TREE
  // At each level a bit in the upper half of its block takes the group signals of the
  // last bit of the lower half.
  always_comb begin
    carry_generate[0] = a & b;
    carry_propagate[0] = a ^ b;
    for (int level = 0; level < LEVELS; level++) begin
      carry_generate[level+1] = carry_generate[level];
      carry_propagate[level+1] = carry_propagate[level];
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          carry_generate[level+1][bit_index] = carry_generate[level][bit_index] | (carry_propagate[level][bit_index] & carry_generate[level][((bit_index >> level) << level) - 1]);
          carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index] & carry_propagate[level][((bit_index >> level) << level) - 1];
        end
      end
    end
  end

  // SUM
  assign half_sum = a ^ b;
  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
