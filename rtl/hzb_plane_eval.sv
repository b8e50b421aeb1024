// ----------------------------------------------------------------
// hzb_plane_eval.sv  Plane depth bounds with directed rounding
// ----------------------------------------------------------------

module hzb_plane_eval
  import hzb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [95:0]  in_plane,
  output logic [63:0]  out_range
);

  localparam int STAGES = 13;

  if (EVAL_LATENCY != STAGES) begin : g_latency_check
    $error("hzb_plane_eval has %0d stages but EVAL_LATENCY is %0d", STAGES, EVAL_LATENCY);
  end

  // ----------------------------------------------------------------
  // Adder stage records
  // ----------------------------------------------------------------

  // An infinity or NaN operand fixes the result, kept as three flags
  typedef struct packed {
    logic        active;
    logic        nan;
    logic        sign;
  } special_t;

  typedef struct packed {
    special_t    special;
    logic        sign;
    logic        subtract;
    logic        a_larger;
    logic [7:0]  exponent;
    logic [7:0]  a_distance;
    logic [7:0]  b_distance;
    logic [4:0]  a_zeros;
    logic [4:0]  b_zeros;
    logic [23:0] a_significand;
    logic [23:0] b_significand;
  } compared_t;

  // Significands carry three bits below the LSB, the last one sticky.
  // The addend is the smaller one, inverted for a subtraction.
  typedef struct packed {
    special_t    special;
    logic        sign;
    logic        subtract;
    logic [7:0]  exponent;
    logic [26:0] larger;
    logic [27:0] addend;
  } aligned_t;

  typedef struct packed {
    special_t    special;
    logic        sign;
    logic        subtract;
    logic [7:0]  exponent;
    logic [27:0] sum;
  } summed_t;

  // Rounded significands for normalizing shifts of 0, 1 and 2, the
  // only shifts that can leave bits below the LSB
  typedef struct packed {
    special_t       special;
    logic           sign;
    logic           subtract;
    logic           zero;
    logic [7:0]     exponent;
    logic [4:0]     shift;
    logic [23:0]    exact;
    logic [2:0][24:0] rounded;
  } counted_t;

  typedef struct packed {
    special_t    special;
    logic        sign;
    logic        subtract;
    logic        zero;
    logic [8:0]  field;
    logic [22:0] fraction;
  } normalized_t;

  // ----------------------------------------------------------------
  // Operand preparation
  // ----------------------------------------------------------------

  function automatic logic [31:0] times8(input logic [31:0] value);
    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic [31:0] result;

    sign     = value[31];
    exponent = value[30:23];
    fraction = value[22:0];

    // subnormals that become normal are renormalized here
    if (exponent == 8'hFF) begin
      result = value;
    end else if (exponent >= 8'd252) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (exponent != 8'd0) begin
      result = {sign, exponent + 8'd3, fraction};
    end else if (fraction[22]) begin
      result = {sign, 8'd3, fraction[21:0], 1'b0};
    end else if (fraction[21]) begin
      result = {sign, 8'd2, fraction[20:0], 2'b0};
    end else begin
      result = {sign, 7'd0, fraction[20:0], 3'b0};
    end
    return result;
  endfunction

  // NEG of TIMES8 when positive is 0, POS of TIMES8 when it is 1
  function automatic logic [31:0] scaled_part(input logic [31:0] value, input logic positive);
    logic is_nan;
    logic keep;

    is_nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
    keep   = is_nan || ((value[31] != positive) && (value[30:0] != 31'd0));
    return keep ? times8(value) : 32'd0;
  endfunction

  // ----------------------------------------------------------------
  // Counts and compare
  // ----------------------------------------------------------------

  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0]      found1;
    logic [15:0]      count1;
    logic [7:0]       found2;
    logic [7:0][1:0]  count2;
    logic [3:0]       found3;
    logic [3:0][2:0]  count3;
    logic             found4;
    logic [1:0][3:0]  count4;
    logic [4:0]       count5;

    for (int i = 0; i < 16; i++) begin
      found1[i] = value[2*i+1] | value[2*i];
      count1[i] = ~value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      found2[i] = found1[2*i+1] | found1[2*i];
      count2[i] = found1[2*i+1] ? {1'b0, count1[2*i+1]} : {1'b1, count1[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      found3[i] = found2[2*i+1] | found2[2*i];
      count3[i] = found2[2*i+1] ? {1'b0, count2[2*i+1]} : {1'b1, count2[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      count4[i] = found3[2*i+1] ? {1'b0, count3[2*i+1]} : {1'b1, count3[2*i]};
    end
    found4 = found3[3] | found3[2];
    count5 = found4 ? {1'b0, count4[1]} : {1'b1, count4[0]};
    return count5;
  endfunction

  // Written out as a balanced tree, which maps shallower than the
  // plain operator
  function automatic logic below(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] less;
    logic [31:0] equal;

    less  = ~a & b;
    equal = ~(a ^ b);
    for (int width = 1; width < 32; width = 2 * width) begin
      for (int i = 0; i < 32; i += 2 * width) begin
        less[i]  = less[i+width] | (equal[i+width] & less[i]);
        equal[i] = equal[i+width] & equal[i];
      end
    end
    return less[0];
  endfunction

  function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
    logic [23:0] reversed;

    for (int i = 0; i < 24; i++) begin
      reversed[i] = value[23-i];
    end
    return leading_zeros({reversed, 8'hFF});
  endfunction

  // ----------------------------------------------------------------
  // Adder, compare
  // ----------------------------------------------------------------

  function automatic compared_t add_compare(input logic [31:0] a, input logic [31:0] b);
    logic [7:0] a_exponent;
    logic [7:0] b_exponent;
    logic       a_nan;
    logic       b_nan;
    logic       a_inf;
    logic       b_inf;
    logic       a_larger;
    compared_t  result;

    // unpack, subnormals at exponent 1
    a_exponent = {a[30:24], a[23] | (a[30:23] == 8'd0)};
    b_exponent = {b[30:24], b[23] | (b[30:23] == 8'd0)};
    a_nan      = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
    b_nan      = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
    a_inf      = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
    b_inf      = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);

    // infinities and NaNs
    result.special.active = a_nan || b_nan || a_inf || b_inf;
    result.special.nan    = a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
    result.special.sign   = a_inf ? a[31] : b[31];

    // magnitude order, the swap itself waits for the next stage
    a_larger             = !below({1'b0, a[30:0]}, {1'b0, b[30:0]});
    result.sign          = a_larger ? a[31] : b[31];
    result.subtract      = a[31] ^ b[31];
    result.a_larger      = a_larger;
    result.exponent      = a_larger ? a_exponent : b_exponent;
    result.a_distance    = b_exponent - a_exponent;
    result.b_distance    = a_exponent - b_exponent;
    result.a_zeros       = trailing_zeros({a[30:23] != 8'd0, a[22:0]});
    result.b_zeros       = trailing_zeros({b[30:23] != 8'd0, b[22:0]});
    result.a_significand = {a[30:23] != 8'd0, a[22:0]};
    result.b_significand = {b[30:23] != 8'd0, b[22:0]};
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Adder, align and swap
  // ----------------------------------------------------------------

  // A one is lost exactly when the distance reaches the position of the
  // lowest one, known from the trailing zero count of the compare stage
  function automatic logic [26:0] align(input logic [23:0] significand, input logic [4:0] zeros, input logic [7:0] distance);
    logic [26:0] shifted;
    logic        sticky;

    shifted = {significand, 3'b000} >> distance;
    sticky  = (significand != 24'd0) && (distance >= {3'd0, zeros} + 8'd4);
    return {shifted[26:1], shifted[0] | sticky};
  endfunction

  // Both operands are aligned, the smaller one is kept
  function automatic aligned_t add_align(input compared_t op);
    logic [26:0] a_aligned;
    logic [26:0] b_aligned;
    logic [26:0] smaller;
    aligned_t    result;

    a_aligned = align(op.a_significand, op.a_zeros, op.a_distance);
    b_aligned = align(op.b_significand, op.b_zeros, op.b_distance);

    result.special  = op.special;
    result.sign     = op.sign;
    result.subtract = op.subtract;
    result.exponent = op.exponent;
    smaller         = op.a_larger ? b_aligned : a_aligned;
    result.larger   = op.a_larger ? {op.a_significand, 3'b000} : {op.b_significand, 3'b000};
    result.addend   = {1'b0, smaller} ^ {28{op.subtract}};
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Adder, add
  // ----------------------------------------------------------------

  // The extra low bit turns the subtraction into one carry-in adder
  function automatic summed_t add_sum(input aligned_t op);
    logic [27:0] sum;
    summed_t     result;

    sum = 28'(({1'b0, op.larger, 1'b1} + {op.addend, op.subtract}) >> 1);

    result.special  = op.special;
    result.sign     = op.sign;
    result.subtract = op.subtract;
    result.exponent = op.exponent;
    result.sum      = sum;
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Adder, count leading zeros and round
  // ----------------------------------------------------------------

  // A marker one at bit 27 - exponent stops the normalization at the
  // subnormal exponent, and the low ones bound the count at 28 for a
  // zero sum. A shift of 3 or more needs an alignment distance of at
  // most 1, where no bit was lost, so such results are exact.
  function automatic counted_t add_count(input summed_t op, input logic upward);
    logic [27:0] marked;
    logic        away;
    logic        inexact;
    counted_t    result;

    marked = op.sum | (28'h800_0000 >> op.exponent);
    away   = upward != op.sign;

    result.special  = op.special;
    result.sign     = op.sign;
    result.subtract = op.subtract;
    result.zero     = op.sum == 28'd0;
    result.exponent = op.exponent;
    result.shift    = leading_zeros({marked, 4'hF});
    result.exact    = op.sum[24:1];
    for (int k = 0; k < 3; k++) begin
      inexact           = (op.sum[3:0] & ~(4'hF << (4 - k))) != 4'd0;
      result.rounded[k] = {1'b0, op.sum[27-k -: 24]} + {24'd0, away && inexact};
    end
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Adder, normalize
  // ----------------------------------------------------------------

  // The hidden bit adds into the exponent field, so a subnormal result
  // comes out with field 0 and a rounding carry makes it normal
  function automatic normalized_t add_normalize(input counted_t op);
    logic [23:0]      normal;
    logic [2:0][8:0]  rounded_field;
    logic [8:0]       exact_field;
    normalized_t      result;

    normal      = 24'(({4'd0, op.exact} << op.shift) >> 3);
    exact_field = normal[23] ? ({1'b0, op.exponent} + 9'd1 - {4'd0, op.shift}) : 9'd0;
    for (int k = 0; k < 3; k++) begin
      rounded_field[k] = {1'b0, op.exponent} - 9'(k) + {7'd0, op.rounded[k][24], op.rounded[k][23]};
    end

    result.special  = op.special;
    result.sign     = op.sign;
    result.subtract = op.subtract;
    result.zero     = op.zero;
    if (op.shift > 5'd2) begin
      result.field    = exact_field;
      result.fraction = normal[22:0];
    end else begin
      result.field    = rounded_field[op.shift[1:0]];
      result.fraction = op.rounded[op.shift[1:0]][22:0];
    end
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Adder, pack, optionally clamped to [+0, 1]
  // ----------------------------------------------------------------

  // Every NaN result is the default NaN, since the clamp hides payloads
  function automatic logic [31:0] add_pack(input normalized_t op, input logic upward, input logic clamped);
    logic        overflow;
    logic        away;
    logic [31:0] result;

    overflow = op.field >= 9'd255;
    away     = upward != op.sign;

    if (op.special.active && op.special.nan) begin
      result = clamped ? (upward ? FP_ONE : FP_ZERO) : 32'h7FC0_0000;
    end else if (op.special.active) begin
      result = clamped ? (op.special.sign ? FP_ZERO : FP_ONE) : {op.special.sign, 31'h7F80_0000};
    end else if (op.zero) begin
      result = clamped ? FP_ZERO : {op.subtract ? ~upward : op.sign, 31'd0};
    end else if (clamped && op.sign) begin
      result = FP_ZERO;
    end else if (clamped && (op.field >= {1'b0, FP_ONE[30:23]})) begin
      result = FP_ONE;
    end else if (overflow) begin
      result = {op.sign, away ? 31'h7F80_0000 : 31'h7F7F_FFFF};
    end else begin
      result = {op.sign, op.field[7:0], op.fraction};
    end
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Pipeline
  // ----------------------------------------------------------------

  // Stage 1 scales the gradients, stages 2-7 and 8-13 are the two adds.
  // Only stage 1 takes an enable: while no plane comes, the later stages
  // reload the values they hold, and an enable would lengthen the adder
  // stages. Nothing here needs a reset, so rst is left unused.
  logic [31:0]  s1_z0;
  logic [31:0]  s1_gx_low;
  logic [31:0]  s1_gx_high;
  logic [31:0]  s1_gy;

  compared_t    s2_low;
  compared_t    s2_high;
  logic [31:0]  s2_gy;

  aligned_t     s3_low;
  aligned_t     s3_high;
  logic [31:0]  s3_gy;

  summed_t      s4_low;
  summed_t      s4_high;
  logic [31:0]  s4_gy;

  counted_t     s5_low;
  counted_t     s5_high;
  logic [31:0]  s5_gy;

  normalized_t  s6_low;
  normalized_t  s6_high;
  logic [31:0]  s6_gy;

  logic [31:0]  s7_low;
  logic [31:0]  s7_high;
  logic [31:0]  s7_gy_low;
  logic [31:0]  s7_gy_high;

  compared_t    s8_low;
  compared_t    s8_high;

  aligned_t     s9_low;
  aligned_t     s9_high;

  summed_t      s10_low;
  summed_t      s10_high;

  counted_t     s11_low;
  counted_t     s11_high;

  normalized_t  s12_low;
  normalized_t  s12_high;

  logic [31:0]  s13_low;
  logic [31:0]  s13_high;

  // gradient x scaled, z0 and gradient y as they are
  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_z0      <= in_plane[31:0];
      s1_gx_low  <= scaled_part(in_plane[63:32], 1'b0);
      s1_gx_high <= scaled_part(in_plane[63:32], 1'b1);
      s1_gy      <= in_plane[95:64];
    end
  end

  // first sums
  always_ff @(posedge clk) begin
    s2_low     <= add_compare(s1_z0, s1_gx_low);
    s2_high    <= add_compare(s1_z0, s1_gx_high);
    s2_gy      <= s1_gy;

    s3_low     <= add_align(s2_low);
    s3_high    <= add_align(s2_high);
    s3_gy      <= s2_gy;

    s4_low     <= add_sum(s3_low);
    s4_high    <= add_sum(s3_high);
    s4_gy      <= s3_gy;

    s5_low     <= add_count(s4_low, 1'b0);
    s5_high    <= add_count(s4_high, 1'b1);
    s5_gy      <= s4_gy;

    s6_low     <= add_normalize(s5_low);
    s6_high    <= add_normalize(s5_high);
    s6_gy      <= s5_gy;

    s7_low     <= add_pack(s6_low, 1'b0, 1'b0);
    s7_high    <= add_pack(s6_high, 1'b1, 1'b0);
    s7_gy_low  <= scaled_part(s6_gy, 1'b0);
    s7_gy_high <= scaled_part(s6_gy, 1'b1);
  end

  // second sums, clamped
  always_ff @(posedge clk) begin
    s8_low   <= add_compare(s7_low, s7_gy_low);
    s8_high  <= add_compare(s7_high, s7_gy_high);

    s9_low   <= add_align(s8_low);
    s9_high  <= add_align(s8_high);

    s10_low  <= add_sum(s9_low);
    s10_high <= add_sum(s9_high);

    s11_low  <= add_count(s10_low, 1'b0);
    s11_high <= add_count(s10_high, 1'b1);

    s12_low  <= add_normalize(s11_low);
    s12_high <= add_normalize(s11_high);

    s13_low  <= add_pack(s12_low, 1'b0, 1'b1);
    s13_high <= add_pack(s12_high, 1'b1, 1'b1);
  end

  assign out_range = {s13_high, s13_low};

endmodule
