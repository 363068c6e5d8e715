// Barycentric interpolation of u and v from the record's three binary16 pairs.
module interpolator (
  input  logic         clk,

  // S0
  input  logic [31:0]  b1,
  input  logic [31:0]  b2,

  // S3
  input  logic [111:0] record,

  // S7
  input  logic         s7_clear,

  // S8
  output logic [31:0]  u,
  output logic [31:0]  v,
  output logic [1:0]   alpha,
  output logic [13:0]  flags
);

  localparam logic [31:0] ONE = 32'h3F80_0000;

  logic [31:0] b1_s1_q;
  logic [31:0] b2_s1_q;
  logic [31:0] b1_s2_q;
  logic [31:0] b2_s2_q;
  logic [31:0] b1_s3_q;
  logic [31:0] b2_s3_q;
  logic [31:0] b1_s4_q;
  logic [31:0] b2_s4_q;
  logic [31:0] one_minus_b1;
  logic [31:0] one_minus_b1_q;
  logic [31:0] b0;
  logic [31:0] b0_q;
  logic [15:0] alpha_flags_s4_q;
  logic [15:0] alpha_flags_s5_q;
  logic [15:0] alpha_flags_s6_q;
  logic [15:0] alpha_flags_s7_q;
  logic [15:0] alpha_flags_s8_q;
  logic [31:0] product_u [3];
  logic [31:0] product_v [3];
  logic [31:0] product_u_q [3];
  logic [31:0] product_v_q [3];
  logic [31:0] p2_u_s6_q;
  logic [31:0] p2_v_s6_q;
  logic [31:0] p2_u_s7_q;
  logic [31:0] p2_v_s7_q;
  logic [31:0] first_sum_u;
  logic [31:0] first_sum_v;
  logic [31:0] first_sum_u_q;
  logic [31:0] first_sum_v_q;

  // B0 = (1 - B1) - B2
  fp32_adder u_one_minus_b1 (
    .clk      (clk),
    .a        (ONE),
    .b        (b1),
    .subtract (1'b1),
    .clear    (1'b0),
    .result   (one_minus_b1)
  );

  always_ff @(posedge clk) begin
    b1_s1_q <= b1;
    b2_s1_q <= b2;
    b1_s2_q <= b1_s1_q;
    b2_s2_q <= b2_s1_q;
    one_minus_b1_q <= one_minus_b1;
    b1_s3_q <= b1_s2_q;
    b2_s3_q <= b2_s2_q;
    b1_s4_q <= b1_s3_q;
    b2_s4_q <= b2_s3_q;
    b0_q <= b0;
  end

  fp32_adder u_b0 (
    .clk      (clk),
    .a        (one_minus_b1_q),
    .b        (b2_s2_q),
    .subtract (1'b1),
    .clear    (1'b0),
    .result   (b0)
  );

  // PRODUCTS
  fp_multiplier u_product_u0 (
    .clk     (clk),
    .half    (record[15:0]),
    .single  (b0_q),
    .product (product_u[0])
  );

  fp_multiplier u_product_v0 (
    .clk     (clk),
    .half    (record[31:16]),
    .single  (b0_q),
    .product (product_v[0])
  );

  fp_multiplier u_product_u1 (
    .clk     (clk),
    .half    (record[47:32]),
    .single  (b1_s4_q),
    .product (product_u[1])
  );

  fp_multiplier u_product_v1 (
    .clk     (clk),
    .half    (record[63:48]),
    .single  (b1_s4_q),
    .product (product_v[1])
  );

  fp_multiplier u_product_u2 (
    .clk     (clk),
    .half    (record[79:64]),
    .single  (b2_s4_q),
    .product (product_u[2])
  );

  fp_multiplier u_product_v2 (
    .clk     (clk),
    .half    (record[95:80]),
    .single  (b2_s4_q),
    .product (product_v[2])
  );

  always_ff @(posedge clk) begin
    for (int term = 0; term < 3; term++) begin
      product_u_q[term] <= product_u[term];
      product_v_q[term] <= product_v[term];
    end
    p2_u_s6_q <= product_u_q[2];
    p2_v_s6_q <= product_v_q[2];
    p2_u_s7_q <= p2_u_s6_q;
    p2_v_s7_q <= p2_v_s6_q;
  end

  // SUMS
  fp32_adder u_first_sum_u (
    .clk      (clk),
    .a        (product_u_q[0]),
    .b        (product_u_q[1]),
    .subtract (1'b0),
    .clear    (1'b0),
    .result   (first_sum_u)
  );

  fp32_adder u_first_sum_v (
    .clk      (clk),
    .a        (product_v_q[0]),
    .b        (product_v_q[1]),
    .subtract (1'b0),
    .clear    (1'b0),
    .result   (first_sum_v)
  );

  always_ff @(posedge clk) begin
    first_sum_u_q <= first_sum_u;
    first_sum_v_q <= first_sum_v;
  end

  fp32_adder u_second_sum_u (
    .clk      (clk),
    .a        (first_sum_u_q),
    .b        (p2_u_s7_q),
    .subtract (1'b0),
    .clear    (s7_clear),
    .result   (u)
  );

  fp32_adder u_second_sum_v (
    .clk      (clk),
    .a        (first_sum_v_q),
    .b        (p2_v_s7_q),
    .subtract (1'b0),
    .clear    (s7_clear),
    .result   (v)
  );

  // ALPHA AND FLAGS
  always_ff @(posedge clk) begin
    alpha_flags_s4_q <= record[111:96];
    alpha_flags_s5_q <= alpha_flags_s4_q;
    alpha_flags_s6_q <= alpha_flags_s5_q;
    alpha_flags_s7_q <= alpha_flags_s6_q;
    alpha_flags_s8_q <= alpha_flags_s7_q;
  end

  assign alpha = alpha_flags_s8_q[1:0];
  assign flags = alpha_flags_s8_q[15:2];

endmodule
