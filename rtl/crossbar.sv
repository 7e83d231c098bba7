// ============================================================================
// crossbar.sv
// Result multicast crossbar with destination compare
// ============================================================================

module crossbar
  import scan_pkg::*;
(
  input  logic                 valid,
  input  logic [1:0]           destination,
  input  logic [3:0]           matrix,
  input  logic [BEAT_BITS-1:0] inclusive_data,
  input  logic [BEAT_BITS-1:0] host_data,
  output logic [1:0]           out_valid,
  output logic [BEAT_BITS-1:0] tx_data,
  output logic [BEAT_BITS-1:0] host_out_data
);

  // --------------------------------------------------------------------------
  // Crosspoints
  // --------------------------------------------------------------------------

  // Source s and output o are numbered 0 for the inclusive value and tx, 1 for
  // the host value and host_out. Output o has a direct crosspoint from source
  // o (matrix bit o) and a mirror crosspoint from the other source (matrix bit
  // 3 - o). When both are closed the direct one wins.
  logic [BEAT_BITS-1:0] source_data [2];
  logic [BEAT_BITS-1:0] output_data [2];

  assign source_data[0] = inclusive_data;
  assign source_data[1] = host_data;

  for (genvar o = 0; o < 2; o++) begin : g_output
    logic direct_closed;
    logic mirror_closed;
    logic address_match;
    logic direct_pass;
    logic mirror_pass;

    assign direct_closed = matrix[o];
    assign mirror_closed = matrix[3 - o];

    // Destination compare against this output's address
    assign address_match = destination[o];

    assign direct_pass = valid & direct_closed & address_match;
    assign mirror_pass = valid & mirror_closed & address_match;

    assign out_valid[o]   = direct_pass | mirror_pass;
    assign output_data[o] = direct_closed ? source_data[o] : source_data[1 - o];
  end

  assign tx_data       = output_data[0];
  assign host_out_data = output_data[1];

endmodule
