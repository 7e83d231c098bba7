// ============================================================================
// float_adder.sv
// Three-stage floating-point sum, min and max
// ============================================================================

module float_adder #(
  parameter int FRACTION_BITS = 23
) (
  input  logic                     clk_ex1,
  input  logic                     clk_ex2,

  // EX1 operands, min and max
  input  logic                     want_max,
  input  logic [FRACTION_BITS+8:0] a,
  input  logic [FRACTION_BITS+8:0] b,
  output logic [FRACTION_BITS+8:0] extreme,

  // EX3 sum, rounded to 8 significant bits when narrow
  input  logic                     narrow,
  output logic [FRACTION_BITS+8:0] sum
);

  localparam int WIDTH        = FRACTION_BITS + 9;
  localparam int SIGNIFICAND  = FRACTION_BITS + 1;
  localparam int ALIGN_BITS   = SIGNIFICAND + 3;
  localparam int SUM_BITS     = SIGNIFICAND + 4;
  localparam int COUNT_BITS   = 5;
  localparam int NARROW_SHIFT = FRACTION_BITS - 7;

  localparam logic [WIDTH-1:0]       CANONICAL_NAN = {1'b0, 8'hFF, 1'b1, {(FRACTION_BITS-1){1'b0}}};
  localparam logic [SIGNIFICAND-1:0] NARROW_LOW    = SIGNIFICAND'((1 << NARROW_SHIFT) - 1);

  // --------------------------------------------------------------------------
  // EX1: classify, compare, swap, align
  // --------------------------------------------------------------------------

  logic                     sign_a;
  logic                     sign_b;
  logic [7:0]               exponent_a;
  logic [7:0]               exponent_b;
  logic [FRACTION_BITS-1:0] fraction_a;
  logic [FRACTION_BITS-1:0] fraction_b;

  assign {sign_a, exponent_a, fraction_a} = a;
  assign {sign_b, exponent_b, fraction_b} = b;

  logic zero_a;
  logic zero_b;
  logic nan_a;
  logic nan_b;
  logic infinite_a;
  logic infinite_b;

  assign zero_a     = exponent_a == 8'h00;
  assign zero_b     = exponent_b == 8'h00;
  assign nan_a      = (exponent_a == 8'hFF) && (fraction_a != '0);
  assign nan_b      = (exponent_b == 8'hFF) && (fraction_b != '0);
  assign infinite_a = (exponent_a == 8'hFF) && (fraction_a == '0);
  assign infinite_b = (exponent_b == 8'hFF) && (fraction_b == '0);

  // Magnitude order on the raw fields. It differs from the order after the
  // input flush only when both inputs flush to zero, where either choice
  // gives the same flushed value.
  logic a_not_smaller;

  assign a_not_smaller = a[WIDTH-2:0] >= b[WIDTH-2:0];

  // Min and max
  logic [WIDTH-1:0] flushed_a;
  logic [WIDTH-1:0] flushed_b;
  logic             a_below_b;

  assign flushed_a = zero_a ? {sign_a, {(WIDTH-1){1'b0}}} : a;
  assign flushed_b = zero_b ? {sign_b, {(WIDTH-1){1'b0}}} : b;
  assign a_below_b = (sign_a != sign_b) ? sign_a : (sign_a ? a_not_smaller : !a_not_smaller);

  always_comb begin
    if (nan_a || nan_b) begin
      extreme = CANONICAL_NAN;
    end else if (want_max ^ a_below_b) begin
      extreme = flushed_a;
    end else begin
      extreme = flushed_b;
    end
  end

  // Larger and smaller magnitude
  logic                   sign_large;
  logic [7:0]             exponent_large;
  logic [SIGNIFICAND-1:0] significand_large;
  logic [SIGNIFICAND-1:0] significand_small;
  logic [7:0]             distance;

  assign sign_large        = a_not_smaller ? sign_a : sign_b;
  assign exponent_large    = a_not_smaller ? exponent_a : exponent_b;
  logic [SIGNIFICAND-1:0] significand_a;
  logic [SIGNIFICAND-1:0] significand_b;

  assign significand_a     = zero_a ? '0 : {1'b1, fraction_a};
  assign significand_b     = zero_b ? '0 : {1'b1, fraction_b};
  assign significand_large = a_not_smaller ? significand_a : significand_b;
  assign significand_small = a_not_smaller ? significand_b : significand_a;
  assign distance          = a_not_smaller ? exponent_a - exponent_b : exponent_b - exponent_a;

  // Alignment with sticky bit. A distance past the window moves the whole
  // significand into the sticky bit.
  logic [COUNT_BITS-1:0]   shift;
  logic [2*ALIGN_BITS-1:0] window;
  logic [ALIGN_BITS-1:0]   aligned;

  assign shift   = (distance > 8'(ALIGN_BITS)) ? COUNT_BITS'(ALIGN_BITS) : distance[COUNT_BITS-1:0];
  assign window  = {significand_small, 3'b000, {ALIGN_BITS{1'b0}}} >> shift;
  assign aligned = {window[2*ALIGN_BITS-1:ALIGN_BITS+1], window[ALIGN_BITS] | (|window[ALIGN_BITS-1:0])};

  // EX1 registers
  logic                   ex1_sign;
  logic                   ex1_zero_sign;
  logic                   ex1_subtract;
  logic                   ex1_nan;
  logic                   ex1_infinite;
  logic                   ex1_infinite_sign;
  logic [7:0]             ex1_exponent;
  logic [SIGNIFICAND-1:0] ex1_large;
  logic [ALIGN_BITS-1:0]  ex1_small;

  always_ff @(posedge clk_ex1) begin
    ex1_sign          <= sign_large;
    ex1_zero_sign     <= sign_a & sign_b;
    ex1_subtract      <= sign_a ^ sign_b;
    ex1_nan           <= nan_a | nan_b | (infinite_a & infinite_b & (sign_a ^ sign_b));
    ex1_infinite      <= infinite_a | infinite_b;
    ex1_infinite_sign <= infinite_a ? sign_a : sign_b;
    ex1_exponent      <= exponent_large;
    ex1_large         <= significand_large;
    ex1_small         <= aligned;
  end

  // --------------------------------------------------------------------------
  // EX2: add, leading-zero count
  // --------------------------------------------------------------------------

  logic [SUM_BITS-1:0] large_extended;
  logic [SUM_BITS-1:0] small_extended;
  logic [SUM_BITS-1:0] raw_sum;

  assign large_extended = {1'b0, ex1_large, 3'b000};
  assign small_extended = {1'b0, ex1_small};
  assign raw_sum        = ex1_subtract ? large_extended - small_extended : large_extended + small_extended;

  // Count in halving steps; the remainder at each step is the upper part
  // when it holds a one
  logic [COUNT_BITS-1:0] leading_zeros;
  logic [31:0]           count_window;

  always_comb begin
    count_window = {raw_sum, {(32-SUM_BITS){1'b1}}};
    for (int level = COUNT_BITS - 1; level >= 0; level--) begin
      leading_zeros[level] = (count_window & ~(32'hFFFF_FFFF >> (1 << level))) == '0;
      if (leading_zeros[level]) begin
        count_window = count_window << (1 << level);
      end
    end
  end

  // EX2 registers
  logic                   ex2_sign;
  logic                   ex2_zero_sign;
  logic                   ex2_nan;
  logic                   ex2_infinite;
  logic                   ex2_infinite_sign;
  logic [7:0]             ex2_exponent;
  logic [SUM_BITS-1:0]    ex2_sum;
  logic [COUNT_BITS-1:0]  ex2_leading_zeros;

  always_ff @(posedge clk_ex2) begin
    ex2_sign          <= ex1_sign;
    ex2_zero_sign     <= ex1_zero_sign;
    ex2_nan           <= ex1_nan;
    ex2_infinite      <= ex1_infinite;
    ex2_infinite_sign <= ex1_infinite_sign;
    ex2_exponent      <= ex1_exponent;
    ex2_sum           <= raw_sum;
    ex2_leading_zeros <= leading_zeros;
  end

  // --------------------------------------------------------------------------
  // EX3: normalize, round, pack
  // --------------------------------------------------------------------------

  // A sum with three or more leading zeros comes from operands at most one
  // exponent apart and is exact, so only the short shifts need rounding.
  logic                  near;
  logic [SUM_BITS-1:0]   far_sum;
  logic [SUM_BITS-1:0]   near_sum;

  assign near     = ex2_leading_zeros > COUNT_BITS'(2);
  assign far_sum  = ex2_sum << ex2_leading_zeros[1:0];
  assign near_sum = ex2_sum << ex2_leading_zeros;

  // Round to nearest even at 24 or 8 significant bits
  logic [SIGNIFICAND-1:0] far_significand;
  logic                   round_bit;
  logic                   sticky_bit;
  logic                   even_bit;
  logic                   round_up;
  logic [SIGNIFICAND:0]   increment;
  logic [SIGNIFICAND:0]   rounded;

  always_comb begin
    if (narrow) begin
      far_significand = far_sum[SUM_BITS-1:4] & ~NARROW_LOW;
      round_bit       = far_sum[3+NARROW_SHIFT];
      sticky_bit      = |far_sum[2+NARROW_SHIFT:0];
      even_bit        = far_sum[4+NARROW_SHIFT];
    end else begin
      far_significand = far_sum[SUM_BITS-1:4];
      round_bit       = far_sum[3];
      sticky_bit      = |far_sum[2:0];
      even_bit        = far_sum[4];
    end
    round_up  = round_bit & (sticky_bit | even_bit);
    increment = narrow ? (SIGNIFICAND+1)'(round_up) << NARROW_SHIFT : (SIGNIFICAND+1)'(round_up);
    rounded   = near ? {1'b0, near_sum[SUM_BITS-1:4]} : {1'b0, far_significand} + increment;
  end

  // Biased exponent of the result, before the range checks
  logic signed [9:0] exponent_base;
  logic signed [9:0] exponent_result;

  assign exponent_base   = 10'(ex2_exponent) + 10'sd1 - 10'(ex2_leading_zeros);
  assign exponent_result = exponent_base + 10'(rounded[SIGNIFICAND]);

  always_comb begin
    if (ex2_nan) begin
      sum = CANONICAL_NAN;
    end else if (ex2_infinite) begin
      sum = {ex2_infinite_sign, 8'hFF, {FRACTION_BITS{1'b0}}};
    end else if (ex2_sum == '0) begin
      sum = {ex2_zero_sign, {(WIDTH-1){1'b0}}};
    end else if (exponent_result > 10'sd254) begin
      sum = {ex2_sign, 8'hFF, {FRACTION_BITS{1'b0}}};
    end else if (exponent_result < 10'sd1) begin
      sum = {ex2_sign, {(WIDTH-1){1'b0}}};
    end else begin
      sum = {ex2_sign, exponent_result[7:0], rounded[FRACTION_BITS-1:0]};
    end
  end

endmodule
