// ============================================================================
// reduction_array.sv
// Lanes of the reduction array and their control pipeline
// ============================================================================

module reduction_array
  import scan_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       in_valid,
  input  lane_control_t [LANES-1:0]  in_control,
  input  logic [WORD_BITS*LANES-1:0] in_a,
  // Zero in every lane whose forward_b selects a forwarded value
  input  logic [WORD_BITS*LANES-1:0] in_b,
  input  logic [WORD_BITS*LANES-1:0] in_x,
  output logic                       out_valid,
  output logic [WORD_BITS*LANES-1:0] out_inclusive,
  output logic [WORD_BITS*LANES-1:0] out_host
);

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic valid_ex2;
  logic valid_ex3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_ex2 <= 1'b0;
      valid_ex3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_ex2 <= in_valid;
      valid_ex3 <= valid_ex2;
      out_valid <= valid_ex3;
    end
  end

  // Every lane keeps its own copy of the EX2 controls, because a shared
  // register with its buffer tree across the lane band was a late path
  lane_control_t [LANES-1:0] control_ex2;

  always_ff @(posedge clk) begin
    control_ex2 <= in_control;
  end

  logic enable_ex1;
  logic enable_ex2;
  logic enable_ex3;
  logic enable_wb;

  assign enable_ex1 = in_valid | !rst_n;
  assign enable_ex2 = valid_ex2 | !rst_n;
  assign enable_ex3 = valid_ex3 | !rst_n;
  assign enable_wb  = out_valid | !rst_n;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Only a float sum needs the adder registers, and each lane decodes its
  // float enables from its own control copies
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic float_sum_ex1;
    logic float_sum_ex2;
    logic enable_float_ex1;
    logic enable_float_ex2;

    assign float_sum_ex1    = (in_control[lane].func == FUNC_COMBINE) && (in_control[lane].op == OP_SUM) &&
                              (in_control[lane].dtype != DTYPE_INT32);
    assign float_sum_ex2    = (control_ex2[lane].func == FUNC_COMBINE) && (control_ex2[lane].op == OP_SUM) &&
                              (control_ex2[lane].dtype != DTYPE_INT32);
    assign enable_float_ex1 = (in_valid & float_sum_ex1) | !rst_n;
    assign enable_float_ex2 = (valid_ex2 & float_sum_ex2) | !rst_n;

    reduction_lane u_lane (
      .clk              (clk),
      .test_enable      (test_enable),
      .enable_ex1       (enable_ex1),
      .enable_ex2       (enable_ex2),
      .enable_ex3       (enable_ex3),
      .enable_wb        (enable_wb),
      .enable_float_ex1 (enable_float_ex1),
      .enable_float_ex2 (enable_float_ex2),
      .control_ex1      (in_control[lane]),
      .control_ex2      (control_ex2[lane]),
      .in_a             (in_a[lane*WORD_BITS +: WORD_BITS]),
      .in_b             (in_b[lane*WORD_BITS +: WORD_BITS]),
      .in_x             (in_x[lane*WORD_BITS +: WORD_BITS]),
      .out_inclusive    (out_inclusive[lane*WORD_BITS +: WORD_BITS]),
      .out_host         (out_host[lane*WORD_BITS +: WORD_BITS])
    );
  end

endmodule
