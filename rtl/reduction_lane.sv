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
  input  lane_control_t        control_ex3,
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
  logic                 take_bank;
  logic                 take_ex2;
  logic                 take_ex3;
  logic                 take_wb;

  // The select bits come straight from the lane's control register and each
  // gates one source, because this mux heads the float alignment of EX1
  assign take_bank = control_ex1.forward_b == FORWARD_NONE;
  assign take_ex2  = |(control_ex1.forward_b & FORWARD_EX2);
  assign take_ex3  = |(control_ex1.forward_b & FORWARD_EX3);
  assign take_wb   = |(control_ex1.forward_b & FORWARD_WB);

  assign operand_b = ({WORD_BITS{take_bank}} & in_b)
                   | ({WORD_BITS{take_ex2}}  & ex2_value)
                   | ({WORD_BITS{take_ex3}}  & out_inclusive)
                   | ({WORD_BITS{take_wb}}   & wb_value);

  // --------------------------------------------------------------------------
  // EX1: integer combine, floating-point min and max
  // --------------------------------------------------------------------------

  logic int_word;
  logic bf16_pair;
  logic want_max;

  assign int_word  = control_ex1.dtype == DTYPE_INT32;
  assign bf16_pair = control_ex1.dtype == DTYPE_BF16;
  assign want_max  = control_ex1.op == OP_MAX;

  logic [WORD_BITS-1:0] int_sum;
  logic                 int_below;
  logic [WORD_BITS-1:0] int_extreme;

  assign int_sum     = in_a + operand_b;
  assign int_below   = $signed(in_a) < $signed(operand_b);
  assign int_extreme = (want_max ^ int_below) ? in_a : operand_b;

  // The FP32 adder also serves the low BF16 half, placed in its upper bits
  logic [WORD_BITS-1:0] wide_a;
  logic [WORD_BITS-1:0] wide_b;
  logic [WORD_BITS-1:0] wide_extreme;
  logic [WORD_BITS-1:0] wide_sum;
  logic [15:0]          high_extreme;
  logic [15:0]          high_sum;

  assign wide_a = bf16_pair ? {in_a[15:0], 16'h0000} : in_a;
  assign wide_b = bf16_pair ? {operand_b[15:0], 16'h0000} : operand_b;

  float_adder #(
    .FRACTION_BITS (23)
  ) u_float_wide (
    .clk_ex1  (clk_float_ex1),
    .clk_ex2  (clk_float_ex2),
    .want_max (want_max),
    .a        (wide_a),
    .b        (wide_b),
    .extreme  (wide_extreme),
    .narrow   (control_ex3.dtype == DTYPE_BF16),
    .sum      (wide_sum)
  );

  float_adder #(
    .FRACTION_BITS (7)
  ) u_float_high (
    .clk_ex1  (clk_float_ex1),
    .clk_ex2  (clk_float_ex2),
    .want_max (want_max),
    .a        (in_a[31:16]),
    .b        (operand_b[31:16]),
    .extreme  (high_extreme),
    .narrow   (1'b0),
    .sum      (high_sum)
  );

  // Value known after EX1: every integer and pass result, and float min and
  // max. A float sum replaces it at EX3.
  logic [WORD_BITS-1:0] ex1_value_next;

  always_comb begin
    if (control_ex1.func == FUNC_PASS_A) begin
      ex1_value_next = in_a;
    end else if (control_ex1.func == FUNC_PASS_B) begin
      ex1_value_next = operand_b;
    end else if (int_word) begin
      ex1_value_next = (control_ex1.op == OP_SUM) ? int_sum : int_extreme;
    end else if (bf16_pair) begin
      ex1_value_next = {high_extreme, wide_extreme[31:16]};
    end else begin
      ex1_value_next = wide_extreme;
    end
  end

  // Held operand or the value to subtract, whichever the host select needs
  logic [WORD_BITS-1:0] ex1_value;
  logic [WORD_BITS-1:0] ex1_host;

  always_ff @(posedge clk_ex1) begin
    ex1_value <= ex1_value_next;
    ex1_host  <= (control_ex1.host_select == HOST_HELD) ? in_a : in_x;
  end

  // --------------------------------------------------------------------------
  // EX2: exclusive subtract
  // --------------------------------------------------------------------------

  logic [WORD_BITS-1:0] ex2_host;
  logic [WORD_BITS-1:0] ex2_host_next;

  always_comb begin
    unique case (control_ex2.host_select)
      HOST_SUBTRACT: ex2_host_next = ex1_value - ex1_host;
      HOST_HELD:     ex2_host_next = ex1_host;
      default:       ex2_host_next = '0;
    endcase
  end

  always_ff @(posedge clk_ex2) begin
    ex2_value <= ex1_value;
    ex2_host  <= ex2_host_next;
  end

  // --------------------------------------------------------------------------
  // EX3: float sum result, host value
  // --------------------------------------------------------------------------

  logic                 float_sum_ex3;
  logic [WORD_BITS-1:0] inclusive_next;

  assign float_sum_ex3 = (control_ex3.func == FUNC_COMBINE) && (control_ex3.op == OP_SUM) &&
                         (control_ex3.dtype != DTYPE_INT32);

  always_comb begin
    if (!float_sum_ex3) begin
      inclusive_next = ex2_value;
    end else if (control_ex3.dtype == DTYPE_BF16) begin
      inclusive_next = {high_sum, wide_sum[31:16]};
    end else begin
      inclusive_next = wide_sum;
    end
  end

  always_ff @(posedge clk_ex3) begin
    out_inclusive <= inclusive_next;
    out_host      <= (control_ex3.host_select == HOST_RESULT) ? inclusive_next : ex2_host;
  end

  // --------------------------------------------------------------------------
  // WB: value written one cycle ago, for forwarding
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_wb) begin
    wb_value <= out_inclusive;
  end

endmodule
