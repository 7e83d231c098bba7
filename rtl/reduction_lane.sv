// ============================================================================
// reduction_lane.sv
// One 32-bit lane of the reduction array
// ============================================================================

module reduction_lane
  import scan_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 enable_ex1,
  input  logic                 enable_ex2,
  input  logic                 enable_ex3,
  input  logic                 enable_wb,
  input  logic                 enable_float_ex1,
  input  logic                 enable_float_ex2,
  input  lane_control_t        control_ex1,
  input  lane_control_t        control_ex2,
  input  logic [WORD_BITS-1:0] in_a,
  input  logic [WORD_BITS-1:0] in_b,
  input  logic [WORD_BITS-1:0] in_x,
  output logic [WORD_BITS-1:0] out_inclusive,
  output logic [WORD_BITS-1:0] out_host
);

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------

  logic clk_ex1;
  logic clk_ex2;
  logic clk_ex3;
  logic clk_wb;
  logic clk_float_ex1;
  logic clk_float_ex2;

  clock_gate u_gate_ex1 (
    .clk         (clk),
    .enable      (enable_ex1),
    .test_enable (test_enable),
    .gated_clk   (clk_ex1)
  );

  clock_gate u_gate_ex2 (
    .clk         (clk),
    .enable      (enable_ex2),
    .test_enable (test_enable),
    .gated_clk   (clk_ex2)
  );

  clock_gate u_gate_ex3 (
    .clk         (clk),
    .enable      (enable_ex3),
    .test_enable (test_enable),
    .gated_clk   (clk_ex3)
  );

  clock_gate u_gate_wb (
    .clk         (clk),
    .enable      (enable_wb),
    .test_enable (test_enable),
    .gated_clk   (clk_wb)
  );

  clock_gate u_gate_float_ex1 (
    .clk         (clk),
    .enable      (enable_float_ex1),
    .test_enable (test_enable),
    .gated_clk   (clk_float_ex1)
  );

  clock_gate u_gate_float_ex2 (
    .clk         (clk),
    .enable      (enable_float_ex2),
    .test_enable (test_enable),
    .gated_clk   (clk_float_ex2)
  );

  // --------------------------------------------------------------------------
  // EX1: operand B forwarding
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] ex2_value;
  logic [WORD_BITS-1:0] wb_value;
  logic [WORD_BITS-1:0] operand_b;
  logic                 take_ex2;
  logic                 take_ex3;
  logic                 take_wb;
  logic                 take_ex2_high;
  logic                 take_ex3_high;
  logic                 take_wb_high;

  // The store clears B when it is forwarded, so the bank value needs no
  // select. The low half takes each select bit straight from the lane's
  // control register. The high half decodes the whole code, which gives it
  // select nets of its own, because one net per bit across the word needed
  // a buffer tree at the head of the integer loop.
  assign take_ex2      = |(control_ex1.forward_b & FORWARD_EX2);
  assign take_ex3      = |(control_ex1.forward_b & FORWARD_EX3);
  assign take_wb       = |(control_ex1.forward_b & FORWARD_WB);
  assign take_ex2_high = control_ex1.forward_b == FORWARD_EX2;
  assign take_ex3_high = control_ex1.forward_b == FORWARD_EX3;
  assign take_wb_high  = control_ex1.forward_b == FORWARD_WB;

  assign operand_b[15:0]  = in_b[15:0]
                          | ({16{take_ex2}} & ex2_value[15:0])
                          | ({16{take_ex3}} & out_inclusive[15:0])
                          | ({16{take_wb}}  & wb_value[15:0]);
  assign operand_b[31:16] = in_b[31:16]
                          | ({16{take_ex2_high}} & ex2_value[31:16])
                          | ({16{take_ex3_high}} & out_inclusive[31:16])
                          | ({16{take_wb_high}}  & wb_value[31:16]);

  // --------------------------------------------------------------------------
  // EX1: integer combine, floating-point order
  // --------------------------------------------------------------------------

  logic int_word;
  logic bf16_pair;
  logic want_max;

  assign int_word  = control_ex1.dtype == DTYPE_INT32;
  assign bf16_pair = control_ex1.dtype == DTYPE_BF16;
  assign want_max  = control_ex1.op == OP_MAX;

  logic [WORD_BITS-1:0] int_sum;
  logic                 int_below;

  // Signed order is the unsigned order with the sign bits inverted, and A is
  // not below B exactly when A - B carries out
  logic [WORD_BITS-1:0] order_a;
  logic [WORD_BITS-1:0] order_b;

  assign order_a     = {~in_a[WORD_BITS-1], in_a[WORD_BITS-2:0]};
  assign order_b     = {~operand_b[WORD_BITS-1], operand_b[WORD_BITS-2:0]};
  assign int_sum     = prefix_sum(in_a, operand_b, 1'b0)[WORD_BITS-1:0];
  assign int_below   = !prefix_carry(order_a, ~order_b, 1'b1);

  // The FP32 adder also serves the low BF16 half
  logic                 wide_below;
  logic                 wide_nan;
  logic [WORD_BITS-1:0] wide_sum;
  logic                 high_below;
  logic                 high_nan;
  logic [15:0]          high_sum;

  float_adder #(
    .FRACTION_BITS (23)
  ) u_float_wide (
    .clk_ex1    (clk_float_ex1),
    .clk_ex2    (clk_float_ex2),
    .a          (in_a),
    .b          (operand_b),
    .narrow     (bf16_pair),
    .a_below_b  (wide_below),
    .either_nan (wide_nan),
    .sum        (wide_sum)
  );

  float_adder #(
    .FRACTION_BITS (7)
  ) u_float_high (
    .clk_ex1    (clk_float_ex1),
    .clk_ex2    (clk_float_ex2),
    .a          (in_a[31:16]),
    .b          (operand_b[31:16]),
    .narrow     (1'b0),
    .a_below_b  (high_below),
    .either_nan (high_nan),
    .sum        (high_sum)
  );

  // Value known after EX1: every integer and pass result. A float combine
  // keeps operand B here, and its result replaces it at EX2 (min and max)
  // or EX3 (sum). The choice is written as one-hot word selects, so the
  // integer compare passes two gates before it fans out over the word.
  logic pass_a;
  logic pass_b;
  logic combine;
  logic int_pick;
  logic take_a;
  logic take_b;
  logic take_sum;

  assign pass_a   = control_ex1.func == FUNC_PASS_A;
  assign pass_b   = control_ex1.func == FUNC_PASS_B;
  assign combine  = !pass_a & !pass_b;
  assign int_pick = combine & int_word & (control_ex1.op != OP_SUM);
  assign take_sum = combine & int_word & (control_ex1.op == OP_SUM);
  assign take_a   = pass_a | (int_pick & (want_max ^ int_below));
  assign take_b   = pass_b | (combine & !int_word) | (int_pick & !(want_max ^ int_below));

  logic [WORD_BITS-1:0] ex1_value_next;

  assign ex1_value_next = ({WORD_BITS{take_a}}   & in_a)
                        | ({WORD_BITS{take_b}}   & operand_b)
                        | ({WORD_BITS{take_sum}} & int_sum);

  // The host register holds A unless the exclusive subtract needs X, so a
  // float min or max finds both operands here in EX2. Only the order of
  // each half is taken in EX1, because the pick drives a whole word.
  logic [WORD_BITS-1:0] ex1_value;
  logic [WORD_BITS-1:0] ex1_host;
  logic                 ex1_wide_take_a;
  logic                 ex1_wide_nan;
  logic                 ex1_high_take_a;
  logic                 ex1_high_nan;

  always_ff @(posedge clk_ex1) begin
    ex1_value       <= ex1_value_next;
    ex1_host        <= (control_ex1.host_select == HOST_SUBTRACT) ? in_x : in_a;
    ex1_wide_take_a <= want_max ^ wide_below;
    ex1_wide_nan    <= wide_nan;
    ex1_high_take_a <= want_max ^ high_below;
    ex1_high_nan    <= high_nan;
  end

  // --------------------------------------------------------------------------
  // EX2: float min and max, exclusive subtract, EX3 selects
  // --------------------------------------------------------------------------

  // An input with exponent field 0 is taken as zero of its sign, and any NaN
  // input gives the canonical NaN
  function automatic logic [15:0] flush_half(input logic [15:0] value);
    return (value[14:7] == 8'h00) ? {value[15], 15'h0000} : value;
  endfunction

  function automatic logic [31:0] flush_word(input logic [31:0] value);
    return (value[30:23] == 8'h00) ? {value[31], 31'h0000_0000} : value;
  endfunction

  logic                 float_extreme;
  logic [15:0]          low_extreme;
  logic [15:0]          high_extreme;
  logic [WORD_BITS-1:0] word_extreme;
  logic [WORD_BITS-1:0] ex2_value_next;

  assign float_extreme = (control_ex2.func == FUNC_COMBINE) && (control_ex2.dtype != DTYPE_INT32) &&
                         (control_ex2.op != OP_SUM);

  always_comb begin
    if (ex1_wide_nan) begin
      low_extreme  = 16'h7FC0;
      word_extreme = 32'h7FC0_0000;
    end else if (ex1_wide_take_a) begin
      low_extreme  = flush_half(ex1_host[15:0]);
      word_extreme = flush_word(ex1_host);
    end else begin
      low_extreme  = flush_half(ex1_value[15:0]);
      word_extreme = flush_word(ex1_value);
    end
    if (ex1_high_nan) begin
      high_extreme = 16'h7FC0;
    end else if (ex1_high_take_a) begin
      high_extreme = flush_half(ex1_host[31:16]);
    end else begin
      high_extreme = flush_half(ex1_value[31:16]);
    end
    if (!float_extreme) begin
      ex2_value_next = ex1_value;
    end else if (control_ex2.dtype == DTYPE_BF16) begin
      ex2_value_next = {high_extreme, low_extreme};
    end else begin
      ex2_value_next = word_extreme;
    end
  end

  logic [WORD_BITS-1:0] ex2_host;
  logic [WORD_BITS-1:0] ex2_host_next;
  logic                 ex2_float_sum;
  logic                 ex2_bf16_pair;
  logic                 ex2_host_result;

  logic [WORD_BITS-1:0] exclusive;

  assign exclusive = prefix_sum(ex1_value, ~ex1_host, 1'b1)[WORD_BITS-1:0];

  always_comb begin
    unique case (control_ex2.host_select)
      HOST_SUBTRACT: ex2_host_next = exclusive;
      HOST_HELD:     ex2_host_next = ex1_host;
      default:       ex2_host_next = '0;
    endcase
  end

  // The EX3 selects are decoded here into registers of their own, so that
  // each drives its word from a flop
  always_ff @(posedge clk_ex2) begin
    ex2_value       <= ex2_value_next;
    ex2_host        <= ex2_host_next;
    ex2_float_sum   <= (control_ex2.func == FUNC_COMBINE) && (control_ex2.op == OP_SUM) &&
                       (control_ex2.dtype != DTYPE_INT32);
    ex2_bf16_pair   <= control_ex2.dtype == DTYPE_BF16;
    ex2_host_result <= control_ex2.host_select == HOST_RESULT;
  end

  // --------------------------------------------------------------------------
  // EX3: float sum result, host value
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] inclusive_next;

  always_comb begin
    if (!ex2_float_sum) begin
      inclusive_next = ex2_value;
    end else if (ex2_bf16_pair) begin
      inclusive_next = {high_sum, wide_sum[31:16]};
    end else begin
      inclusive_next = wide_sum;
    end
  end

  always_ff @(posedge clk_ex3) begin
    out_inclusive <= inclusive_next;
    out_host      <= ex2_host_result ? inclusive_next : ex2_host;
  end

  // --------------------------------------------------------------------------
  // WB: value written one cycle ago, for forwarding
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_wb) begin
    wb_value <= out_inclusive;
  end

endmodule
