// ============================================================================
// reset_synchronizer.sv
// Two-flop synchronizer for an active-low reset
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // Both edges are synchronized, so every flop behind it resets synchronously
  // and stays a plain scan flop
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  assign reset_out_n = stage2;

endmodule
