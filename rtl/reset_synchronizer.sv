// ============================================================================
// reset_synchronizer.sv
// Two-flop synchronizer for an active-low reset
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_next_n,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;
  logic delayed;

  // Both edges are synchronized, so every flop behind it resets synchronously
  // and stays a plain scan flop
  always_ff @(posedge clk) begin
    stage1  <= reset_in_n;
    stage2  <= stage1;
    delayed <= stage2;
  end

  // The logic resets from the delayed copy. The port handshakes register
  // what it will be next cycle, so no port path starts at the reset tree.
  assign reset_next_n = stage2;
  assign reset_out_n  = delayed;

endmodule
