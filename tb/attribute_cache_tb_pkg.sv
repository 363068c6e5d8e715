package attribute_cache_tb_pkg;

  // CANDIDATE, RESULT AND STIMULUS
  typedef struct packed {
    logic [8:0]  tag;
    logic [31:0] b2;
    logic [31:0] b1;
    logic [31:0] prim;
    logic [6:0]  ray;
  } candidate_t;

  typedef struct packed {
    logic [8:0]  tag;
    logic [6:0]  ray;
    logic [13:0] flags;
    logic [1:0]  alpha;
    logic [31:0] v;
    logic [31:0] u;
  } result_t;

  typedef enum logic [1:0] {
    RATE_FREE,
    RATE_FIRST,        // first result of a same-ray burst
    RATE_NEXT          // must leave one cycle after the previous result of its ray
  } rate_t;

  typedef struct packed {
    logic       bubble;  // lane idle for one turn
    rate_t      rate;
    candidate_t cand;
  } stimulus_t;

  typedef struct packed {
    result_t     result;
    logic [31:0] prim;
    logic [31:0] b1;
    logic [31:0] b2;
    logic [31:0] west_edge;
    logic [1:0]  lane;
    rate_t       rate;
  } expected_t;

  localparam logic [31:0] QNAN = 32'h7FC0_0000;
  localparam logic [31:0] ONE  = 32'h3F80_0000;

  // SLICE HASH AND PRIMITIVES
  function automatic logic [1:0] slice_of(input logic [31:0] prim);
    logic [1:0] h;
    h = 2'b00;
    for (int g = 0; g < 16; g++) begin
      h ^= prim[2*g +: 2];
    end
    return h;
  endfunction

  // The set is prim[6:0], so the hash is steered through bits 9:8.
  function automatic logic [31:0] make_prim(input logic [1:0] slice, input logic [6:0] set,
                                            input logic [31:0] upper);
    logic [31:0] prim;
    prim = {upper[24:0], set};
    prim[9:8] ^= slice_of(prim) ^ slice;
    return prim;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] x);
    logic [31:0] h;
    h = x;
    h ^= h >> 16;
    h = h * 32'h85EB_CA6B;
    h ^= h >> 13;
    h = h * 32'hC2B2_AE35;
    h ^= h >> 16;
    return h;
  endfunction

  // RECORDS
  // Mostly texture coordinates in [0, 2), with a share of negative, subnormal, infinite and NaN values.
  function automatic logic [15:0] make_half(input logic [31:0] h);
    logic [4:0] exponent;
    case (h[31:28])
      4'd13: begin
        exponent = 5'd1 + 5'(h[4:0] % 30);
        return {1'b1, exponent, h[14:5]};
      end
      4'd14: return {h[15], 5'd0, h[9:0]};
      4'd15: begin
        case (h[27:25])
          3'd0: return 16'h7C00;
          3'd1: return 16'hFC00;
          3'd2: return {h[15], 5'h1F, h[9:0] | 10'h001};
          3'd3: return 16'h7BFF;
          3'd4: return 16'h8000;
          3'd5: return 16'h3C00;
          default: return h[15:0];
        endcase
      end
      default: begin
        exponent = 5'd5 + 5'(h[3:0] % 11);
        return {1'b0, exponent, h[13:4]};
      end
    endcase
  endfunction

  function automatic logic [127:0] make_record(input logic [31:0] prim, input logic [31:0] salt);
    logic [127:0] record;
    logic [31:0]  h;
    h = mix32(prim ^ salt);
    for (int i = 0; i < 6; i++) begin
      h = mix32(h + 32'h9E37_79B9);
      record[16*i +: 16] = make_half(h);
    end
    h = mix32(h ^ 32'h5bd1_e995);
    record[97:96] = h[1:0];
    record[111:98] = h[15:2];
    record[127:112] = h[31:16];
    return record;
  endfunction

  // FP32 ARITHMETIC
  // value = (-1)^sign * magnitude * 2^lsb_exponent, magnitude not zero
  function automatic logic [31:0] round_pack(input logic sign, input int lsb_exponent,
                                             input logic [127:0] magnitude);
    int top;
    int cut;
    int biased;
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;

    top = 127;
    while (!magnitude[top]) top--;

    // keep 24 bits, or fewer down to 2^-149 in the subnormal range
    cut = top - 23;
    if (cut + lsb_exponent < -149) cut = -149 - lsb_exponent;
    if (cut > top) return {sign, 31'd0};

    if (cut <= 0) begin
      kept = magnitude << (-cut);
    end else begin
      kept = magnitude >> cut;
      rest = magnitude & ((128'd1 << cut) - 128'd1);
      half = 128'd1 << (cut - 1);
      if (rest > half || (rest == half && kept[0])) kept = kept + 128'd1;
    end
    if (kept[24]) begin
      kept = kept >> 1;
      cut++;
    end

    // subnormal results are replaced by zero after rounding
    if (!kept[23]) return {sign, 31'd0};
    biased = cut + lsb_exponent + 23 + 127;
    if (biased > 254) return {sign, 8'hFF, 23'd0};
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  function automatic logic is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic logic is_inf(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  // subnormals count as zero
  function automatic logic is_zero(input logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  function automatic logic [31:0] fp_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0]  bigger;
    logic [31:0]  smaller;
    logic [127:0] bigger_mag;
    logic [127:0] smaller_mag;
    logic [127:0] sum;
    int shift;

    if (is_nan(a) || is_nan(b)) return QNAN;
    if (is_inf(a) && is_inf(b)) return (a[31] != b[31]) ? QNAN : a;
    if (is_inf(a)) return a;
    if (is_inf(b)) return b;
    if (is_zero(a) && is_zero(b)) return {a[31] & b[31], 31'd0};
    if (is_zero(a)) return b;
    if (is_zero(b)) return a;

    if (a[30:0] >= b[30:0]) begin
      bigger = a;
      smaller = b;
    end else begin
      bigger = b;
      smaller = a;
    end

    // beyond 60 the smaller operand only acts as a sticky bit, so capping the shift keeps the rounding
    shift = int'(bigger[30:23]) - int'(smaller[30:23]);
    if (shift > 60) shift = 60;
    bigger_mag = 128'({1'b1, bigger[22:0]}) << shift;
    smaller_mag = 128'({1'b1, smaller[22:0]});
    if (bigger[31] == smaller[31]) sum = bigger_mag + smaller_mag;
    else sum = bigger_mag - smaller_mag;
    if (sum == 0) return 32'h0000_0000;
    return round_pack(bigger[31], int'(bigger[30:23]) - shift - 150, sum);
  endfunction

  function automatic logic [31:0] fp_sub(input logic [31:0] a, input logic [31:0] b);
    return fp_add(a, {~b[31], b[30:0]});
  endfunction

  function automatic logic [31:0] fp_mul(input logic [31:0] a, input logic [31:0] b);
    logic sign;
    logic [127:0] product;
    sign = a[31] ^ b[31];
    if (is_nan(a) || is_nan(b)) return QNAN;
    if ((is_inf(a) && is_zero(b)) || (is_zero(a) && is_inf(b))) return QNAN;
    if (is_inf(a) || is_inf(b)) return {sign, 8'hFF, 23'd0};
    if (is_zero(a) || is_zero(b)) return {sign, 31'd0};
    product = 128'({1'b1, a[22:0]}) * 128'({1'b1, b[22:0]});
    return round_pack(sign, int'(a[30:23]) + int'(b[30:23]) - 300, product);
  endfunction

  function automatic logic [31:0] half_to_single(input logic [15:0] h);
    int top;
    logic [9:0] fraction;
    fraction = h[9:0];
    if (h[14:10] == 5'h1F) return {h[15], 8'hFF, fraction, 13'd0};
    if (h[14:10] != 5'h00) return {h[15], 8'(int'(h[14:10]) + 112), fraction, 13'd0};
    if (fraction == 0) return {h[15], 31'd0};
    top = 9;
    while (!fraction[top]) top--;
    return {h[15], 8'(top + 103), 23'(23'(fraction) << (23 - top))};
  endfunction

  // u = b0*u0 + b1*u1 + b2*u2 with b0 = (1 - b1) - b2, each step rounded
  function automatic logic [31:0] interpolate(input logic [31:0] b1, input logic [31:0] b2,
                                              input logic [15:0] c0, input logic [15:0] c1,
                                              input logic [15:0] c2);
    logic [31:0] b0;
    logic [31:0] p0;
    logic [31:0] p1;
    logic [31:0] p2;
    b0 = fp_sub(fp_sub(ONE, b1), b2);
    p0 = fp_mul(b0, half_to_single(c0));
    p1 = fp_mul(b1, half_to_single(c1));
    p2 = fp_mul(b2, half_to_single(c2));
    return fp_add(fp_add(p0, p1), p2);
  endfunction

  function automatic result_t expected_result(input candidate_t cand, input logic [127:0] record);
    result_t r;
    r.u = interpolate(cand.b1, cand.b2, record[15:0], record[47:32], record[79:64]);
    r.v = interpolate(cand.b1, cand.b2, record[31:16], record[63:48], record[95:80]);
    r.alpha = record[97:96];
    r.flags = record[111:98];
    r.ray = cand.ray;
    r.tag = cand.tag;
    return r;
  endfunction

endpackage
