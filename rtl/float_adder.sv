// ============================================================================
// float_adder.sv
// Three-stage floating-point sum, min and max
// ============================================================================

module float_adder
  import scan_pkg::*;
#(
  parameter int FRACTION_BITS = 23
) (
  input  logic                     clk_ex1,
  input  logic                     clk_ex2,

  // EX1 operands and their order for min and max. A narrow pair holds BF16
  // values in the low halves, which are summed and rounded to 8 significant
  // bits in the upper part of the datapath.
  input  logic [FRACTION_BITS+8:0] a,
  input  logic [FRACTION_BITS+8:0] b,
  input  logic                     narrow,
  output logic                     a_below_b,
  output logic                     either_nan,

  // EX3 sum
  output logic [FRACTION_BITS+8:0] sum
);

  localparam int WIDTH        = FRACTION_BITS + 9;
  localparam int SIGNIFICAND  = FRACTION_BITS + 1;
  localparam int ALIGN_BITS   = SIGNIFICAND + 3;
  localparam int SUM_BITS     = SIGNIFICAND + 4;
  localparam int COUNT_BITS   = 5;
  localparam int NARROW_SHIFT = FRACTION_BITS - 7;
  localparam int HALF_BITS    = 16;
  localparam int ORDER_PAD    = WORD_BITS - (WIDTH - 1);
  localparam int HALF_PAD     = WORD_BITS - (HALF_BITS - 1);

  localparam logic [WIDTH-1:0]       CANONICAL_NAN = {1'b0, 8'hFF, 1'b1, {(FRACTION_BITS-1){1'b0}}};
  localparam logic [SIGNIFICAND-1:0] NARROW_LOW    = SIGNIFICAND'((1 << NARROW_SHIFT) - 1);

  // --------------------------------------------------------------------------
  // EX1: placement, classify, compare, exponent distance
  // --------------------------------------------------------------------------

  // Magnitude order on the raw fields, true when A - B carries out; the pad
  // of ones carries the borrow to the top of the word. It differs from the
  // order after the input flush only when both inputs flush to zero, where
  // either choice gives the same flushed value.
  logic             order_full;
  logic             a_not_smaller;
  logic [WIDTH-1:0] placed_a;
  logic [WIDTH-1:0] placed_b;

  assign order_full = prefix_carry({{ORDER_PAD{1'b0}}, a[WIDTH-2:0]}, {{ORDER_PAD{1'b1}}, ~b[WIDTH-2:0]}, 1'b1);

  // A narrow pair moves to the top with zeros below. The order of the low
  // halves is taken from the inputs beside the full one, which keeps the
  // move and its select off the compare.
  if (WIDTH > HALF_BITS) begin : gen_narrow
    logic order_low;

    assign order_low     = prefix_carry({{HALF_PAD{1'b0}}, a[HALF_BITS-2:0]}, {{HALF_PAD{1'b1}}, ~b[HALF_BITS-2:0]},
                                        1'b1);
    assign a_not_smaller = narrow ? order_low : order_full;
    assign placed_a      = narrow ? {a[HALF_BITS-1:0], {(WIDTH-HALF_BITS){1'b0}}} : a;
    assign placed_b      = narrow ? {b[HALF_BITS-1:0], {(WIDTH-HALF_BITS){1'b0}}} : b;
  end else begin : gen_whole
    assign a_not_smaller = order_full;
    assign placed_a      = a;
    assign placed_b      = b;
  end

  logic                     sign_a;
  logic                     sign_b;
  logic [7:0]               exponent_a;
  logic [7:0]               exponent_b;
  logic [FRACTION_BITS-1:0] fraction_a;
  logic [FRACTION_BITS-1:0] fraction_b;

  assign {sign_a, exponent_a, fraction_a} = placed_a;
  assign {sign_b, exponent_b, fraction_b} = placed_b;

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

  // Order for min and max, as real numbers after the input flush with
  // -0 below +0
  assign a_below_b  = (sign_a != sign_b) ? sign_a : (sign_a ? a_not_smaller : !a_not_smaller);
  assign either_nan = nan_a | nan_b;

  // The distance and the larger exponent need the exponents alone, so they
  // stay off the magnitude compare. Both differences are formed at once and
  // the carry of the first picks one; equal exponents give 0 either way.
  localparam int EXPONENT_PAD = WORD_BITS - 8;

  logic [WORD_BITS:0]    exponent_ab;
  logic [WORD_BITS:0]    exponent_ba;
  logic                  exponent_a_larger;
  logic [7:0]            exponent_large;
  logic [COUNT_BITS-1:0] shift_ab;
  logic [COUNT_BITS-1:0] shift_ba;
  logic [COUNT_BITS-1:0] shift;

  assign exponent_ab       = prefix_sum({{EXPONENT_PAD{1'b0}}, exponent_a}, {{EXPONENT_PAD{1'b1}}, ~exponent_b}, 1'b1);
  assign exponent_ba       = prefix_sum({{EXPONENT_PAD{1'b0}}, exponent_b}, {{EXPONENT_PAD{1'b1}}, ~exponent_a}, 1'b1);
  assign exponent_a_larger = exponent_ab[WORD_BITS];
  assign exponent_large    = exponent_a_larger ? exponent_a : exponent_b;

  // A distance past the window moves the whole significand into the sticky bit
  assign shift_ab = (exponent_ab[7:0] > 8'(ALIGN_BITS)) ? COUNT_BITS'(ALIGN_BITS) : exponent_ab[COUNT_BITS-1:0];
  assign shift_ba = (exponent_ba[7:0] > 8'(ALIGN_BITS)) ? COUNT_BITS'(ALIGN_BITS) : exponent_ba[COUNT_BITS-1:0];
  assign shift    = exponent_a_larger ? shift_ab : shift_ba;

  // The swap waits for EX2, where its select comes from a register. Each
  // half of each significand word takes its own copy of the order, which
  // keeps the loads of every copy small.
  logic [SIGNIFICAND-1:0] significand_a;
  logic [SIGNIFICAND-1:0] significand_b;

  assign significand_a = zero_a ? '0 : {1'b1, fraction_a};
  assign significand_b = zero_b ? '0 : {1'b1, fraction_b};

  // EX1 registers
  logic                   ex1_sign;
  logic                   ex1_zero_sign;
  logic                   ex1_subtract;
  logic                   ex1_nan;
  logic                   ex1_infinite;
  logic                   ex1_infinite_sign;
  logic                   ex1_narrow;
  logic [7:0]             ex1_exponent;
  logic [COUNT_BITS-1:0]  ex1_shift;
  logic [COUNT_BITS-1:0]  ex1_sticky_shift;
  logic [1:0]             ex1_large_from_a;
  logic [1:0]             ex1_small_from_b;
  logic [SIGNIFICAND-1:0] ex1_significand_a;
  logic [SIGNIFICAND-1:0] ex1_significand_b;

  always_ff @(posedge clk_ex1) begin
    ex1_sign          <= a_not_smaller ? sign_a : sign_b;
    ex1_zero_sign     <= sign_a & sign_b;
    ex1_subtract      <= sign_a ^ sign_b;
    ex1_nan           <= nan_a | nan_b | (infinite_a & infinite_b & (sign_a ^ sign_b));
    ex1_infinite      <= infinite_a | infinite_b;
    ex1_infinite_sign <= infinite_a ? sign_a : sign_b;
    ex1_narrow        <= narrow;
    ex1_exponent      <= exponent_large;
    ex1_shift         <= shift;
    ex1_sticky_shift  <= shift;
    ex1_large_from_a  <= {2{a_not_smaller}};
    ex1_small_from_b  <= {2{a_not_smaller}};
    ex1_significand_a <= significand_a;
    ex1_significand_b <= significand_b;
  end

  // --------------------------------------------------------------------------
  // EX2: swap, align, add
  // --------------------------------------------------------------------------

  logic [SIGNIFICAND-1:0] significand_large;
  logic [SIGNIFICAND-1:0] significand_small;

  localparam int SWAP_LOW = SIGNIFICAND / 2;

  assign significand_large[SIGNIFICAND-1:SWAP_LOW] = ex1_large_from_a[1] ? ex1_significand_a[SIGNIFICAND-1:SWAP_LOW] :
                                                                          ex1_significand_b[SIGNIFICAND-1:SWAP_LOW];
  assign significand_large[SWAP_LOW-1:0]           = ex1_large_from_a[0] ? ex1_significand_a[SWAP_LOW-1:0] :
                                                                          ex1_significand_b[SWAP_LOW-1:0];
  assign significand_small[SIGNIFICAND-1:SWAP_LOW] = ex1_small_from_b[1] ? ex1_significand_b[SIGNIFICAND-1:SWAP_LOW] :
                                                                          ex1_significand_a[SIGNIFICAND-1:SWAP_LOW];
  assign significand_small[SWAP_LOW-1:0]           = ex1_small_from_b[0] ? ex1_significand_b[SWAP_LOW-1:0] :
                                                                          ex1_significand_a[SWAP_LOW-1:0];

  // Alignment with a sticky bit. The shifter and the mask of the bits that
  // it drops take separate copies of the shift amount, which halves the
  // load on each register bit.
  logic [ALIGN_BITS-1:0] unaligned;
  logic [ALIGN_BITS-1:0] shifted;
  logic [ALIGN_BITS-1:0] dropped_mask;
  logic                  dropped;
  logic [ALIGN_BITS-1:0] aligned;

  assign unaligned = {significand_small, 3'b000};
  assign shifted   = unaligned >> ex1_shift;

  always_comb begin
    for (int position = 0; position < ALIGN_BITS; position++) begin
      dropped_mask[position] = COUNT_BITS'(position) < ex1_sticky_shift;
    end
  end

  assign dropped = |(unaligned & dropped_mask);
  assign aligned = {shifted[ALIGN_BITS-1:1], shifted[0] | dropped};

  // Subtraction adds the inverted word and a carry in
  logic [SUM_BITS-1:0] large_extended;
  logic [SUM_BITS-1:0] small_extended;
  logic [SUM_BITS-1:0] addend;
  logic [SUM_BITS-1:0] raw_sum;

  assign large_extended = {1'b0, significand_large, 3'b000};
  assign small_extended = {1'b0, aligned};
  assign addend         = small_extended ^ {SUM_BITS{ex1_subtract}};
  assign raw_sum        = SUM_BITS'(prefix_sum(WORD_BITS'(large_extended), WORD_BITS'(addend), ex1_subtract));

  // EX2 registers
  logic                ex2_sign;
  logic                ex2_zero_sign;
  logic                ex2_nan;
  logic                ex2_infinite;
  logic                ex2_infinite_sign;
  logic [7:0]          ex2_exponent;
  logic [SUM_BITS-1:0] ex2_sum;
  logic [2:0]          ex2_top;
  logic                ex2_narrow;

  always_ff @(posedge clk_ex2) begin
    ex2_sign          <= ex1_sign;
    ex2_zero_sign     <= ex1_zero_sign;
    ex2_nan           <= ex1_nan;
    ex2_infinite      <= ex1_infinite;
    ex2_infinite_sign <= ex1_infinite_sign;
    ex2_exponent      <= ex1_exponent;
    ex2_sum           <= raw_sum;
    ex2_top           <= raw_sum[SUM_BITS-1:SUM_BITS-3];
    ex2_narrow        <= ex1_narrow;
  end

  // --------------------------------------------------------------------------
  // EX3: normalize, round, pack
  // --------------------------------------------------------------------------

  // A sum with three or more leading zeros comes from operands at most one
  // exponent apart and is exact, so only the short shifts need rounding.
  // The short shift is read off the top three bits, which keeps the
  // leading-zero count out of the rounding path. Those bits have a register
  // copy of their own for the shift and path selects.
  logic                  near;
  logic [1:0]            far_shift;
  logic [SUM_BITS-1:0]   far_sum;

  assign near = ex2_top == 3'b000;

  always_comb begin
    if (ex2_top[2]) begin
      far_shift = 2'd0;
    end else if (ex2_top[1]) begin
      far_shift = 2'd1;
    end else begin
      far_shift = 2'd2;
    end
  end

  assign far_sum = ex2_sum << far_shift;

  // Count in halving steps; the remainder at each step is the upper part
  // when it holds a one
  logic [COUNT_BITS-1:0] leading_zeros;
  logic [31:0]           count_window;
  logic [SUM_BITS-1:0]   near_sum;

  always_comb begin
    count_window = {ex2_sum, {(32-SUM_BITS){1'b1}}};
    for (int level = COUNT_BITS - 1; level >= 0; level--) begin
      leading_zeros[level] = (count_window & ~(32'hFFFF_FFFF >> (1 << level))) == '0;
      if (leading_zeros[level]) begin
        count_window = count_window << (1 << level);
      end
    end
  end

  assign near_sum = ex2_sum << leading_zeros;

  // Round to nearest even at 24 or 8 significant bits
  logic [SIGNIFICAND-1:0] far_significand;
  logic                   round_bit;
  logic                   sticky_bit;
  logic                   even_bit;
  logic                   round_up;
  logic [SIGNIFICAND:0]   increment;
  logic [SIGNIFICAND:0]   rounded;

  always_comb begin
    if (ex2_narrow) begin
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
    increment = ex2_narrow ? (SIGNIFICAND+1)'(round_up) << NARROW_SHIFT : (SIGNIFICAND+1)'(round_up);
    rounded   = (SIGNIFICAND+1)'(prefix_sum(WORD_BITS'(far_significand), WORD_BITS'(increment), 1'b0));
  end

  // Biased exponents before the range checks. The rounding carry only picks
  // between two exponents worked out beside the increment.
  logic signed [9:0] far_exponent;
  logic signed [9:0] far_exponent_up;
  logic signed [9:0] near_exponent;
  logic              far_overflow;
  logic              far_underflow;
  logic              near_underflow;
  logic [7:0]        far_field;

  assign far_exponent    = 10'(ex2_exponent) + 10'sd1 - 10'(far_shift);
  assign far_exponent_up = 10'(ex2_exponent) + 10'sd2 - 10'(far_shift);
  assign near_exponent   = 10'(ex2_exponent) + 10'sd1 - 10'(leading_zeros);

  assign far_overflow   = rounded[SIGNIFICAND] ? (far_exponent_up > 10'sd254) : (far_exponent > 10'sd254);
  assign far_underflow  = rounded[SIGNIFICAND] ? (far_exponent_up < 10'sd1) : (far_exponent < 10'sd1);
  assign near_underflow = near_exponent < 10'sd1;
  assign far_field      = rounded[SIGNIFICAND] ? far_exponent_up[7:0] : far_exponent[7:0];

  always_comb begin
    if (ex2_nan) begin
      sum = CANONICAL_NAN;
    end else if (ex2_infinite) begin
      sum = {ex2_infinite_sign, 8'hFF, {FRACTION_BITS{1'b0}}};
    end else if (ex2_sum == '0) begin
      sum = {ex2_zero_sign, {(WIDTH-1){1'b0}}};
    end else if (near) begin
      if (near_underflow) begin
        sum = {ex2_sign, {(WIDTH-1){1'b0}}};
      end else begin
        sum = {ex2_sign, near_exponent[7:0], near_sum[SUM_BITS-2:4]};
      end
    end else if (far_overflow) begin
      sum = {ex2_sign, 8'hFF, {FRACTION_BITS{1'b0}}};
    end else if (far_underflow) begin
      sum = {ex2_sign, {(WIDTH-1){1'b0}}};
    end else begin
      sum = {ex2_sign, far_field, rounded[FRACTION_BITS-1:0]};
    end
  end

endmodule
