// ============================================================================
// operand_arbiter.sv
// Frame-level arbiter of the four header pipeline sources
// ============================================================================

module operand_arbiter
  import scan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         config_valid,
  output logic         config_ready,
  input  stream_beat_t config_beat,

  input  logic         internal_valid,
  output logic         internal_ready,
  input  stream_beat_t internal_beat,

  input  logic         network_valid,
  output logic         network_ready,
  input  stream_beat_t network_beat,

  input  logic         host_valid,
  output logic         host_ready,
  input  stream_beat_t host_beat,

  input  logic         hold_external,

  output logic         out_valid,
  input  logic         out_ready,
  output stream_beat_t out_beat,
  output logic [1:0]   out_source
);

  localparam int SELECT_GROUPS = 8;
  localparam int GROUP_BITS    = BEAT_BITS / SELECT_GROUPS;

  // Requests by source code
  logic [3:0]   request;
  logic [3:0]   eligible;
  logic [3:0]   grant;
  logic [3:0]   grant_next;
  logic [3:0]   data_grant [SELECT_GROUPS];
  logic [3:0]   priority_pick;
  logic         frame_open;
  logic         frame_open_next;
  logic         start_blocked;
  logic         take;
  stream_beat_t selected_beat;

  assign request[SOURCE_CONFIG]   = config_valid;
  assign request[SOURCE_INTERNAL] = internal_valid;
  assign request[SOURCE_NETWORK]  = network_valid;
  assign request[SOURCE_HOST]     = host_valid;

  // --------------------------------------------------------------------------
  // Grant decision
  // --------------------------------------------------------------------------

  // Network and host may not start a frame while the internal work queue
  // could overflow.
  assign eligible[SOURCE_CONFIG]   = request[SOURCE_CONFIG];
  assign eligible[SOURCE_INTERNAL] = request[SOURCE_INTERNAL];
  assign eligible[SOURCE_NETWORK]  = request[SOURCE_NETWORK] & !hold_external;
  assign eligible[SOURCE_HOST]     = request[SOURCE_HOST] & !hold_external;

  // Strict priority, lowest code first. With nothing eligible the grant
  // parks on the network, so a lone receive frame starts without a wait.
  always_comb begin
    priority_pick = '0;
    if (eligible[SOURCE_CONFIG]) begin
      priority_pick[SOURCE_CONFIG] = 1'b1;
    end else if (eligible[SOURCE_INTERNAL]) begin
      priority_pick[SOURCE_INTERNAL] = 1'b1;
    end else if (eligible[SOURCE_NETWORK]) begin
      priority_pick[SOURCE_NETWORK] = 1'b1;
    end else if (eligible[SOURCE_HOST]) begin
      priority_pick[SOURCE_HOST] = 1'b1;
    end else begin
      priority_pick[SOURCE_NETWORK] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame hold
  // --------------------------------------------------------------------------

  // Grant held for the whole frame
  assign frame_open_next = take ? !out_beat.last : frame_open;
  assign grant_next      = frame_open_next ? grant : priority_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant      <= 4'b0001 << SOURCE_NETWORK;
      frame_open <= 1'b0;
    end else begin
      grant      <= grant_next;
      frame_open <= frame_open_next;
    end
  end

  // --------------------------------------------------------------------------
  // Beat select
  // --------------------------------------------------------------------------

  // The hold also covers a grant that was registered just before the queue
  // filled.
  assign start_blocked = !frame_open & hold_external
                       & (grant[SOURCE_NETWORK] | grant[SOURCE_HOST]);

  // Each word of the data has its own copy of the grant, so no one flop
  // drives the whole beat through a buffer tree ahead of the header checks.
  for (genvar g = 0; g < SELECT_GROUPS; g++) begin : gen_data_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_grant[g] <= 4'b0001 << SOURCE_NETWORK;
      end else begin
        data_grant[g] <= grant_next;
      end
    end

    assign selected_beat.data[g*GROUP_BITS +: GROUP_BITS] =
        ({GROUP_BITS{data_grant[g][SOURCE_CONFIG]}}   & config_beat.data[g*GROUP_BITS +: GROUP_BITS])
      | ({GROUP_BITS{data_grant[g][SOURCE_INTERNAL]}} & internal_beat.data[g*GROUP_BITS +: GROUP_BITS])
      | ({GROUP_BITS{data_grant[g][SOURCE_NETWORK]}}  & network_beat.data[g*GROUP_BITS +: GROUP_BITS])
      | ({GROUP_BITS{data_grant[g][SOURCE_HOST]}}     & host_beat.data[g*GROUP_BITS +: GROUP_BITS]);
  end

  assign selected_beat.last      = (grant[SOURCE_CONFIG]   & config_beat.last)
                                 | (grant[SOURCE_INTERNAL] & internal_beat.last)
                                 | (grant[SOURCE_NETWORK]  & network_beat.last)
                                 | (grant[SOURCE_HOST]     & host_beat.last);
  assign selected_beat.keep_full = (grant[SOURCE_CONFIG]   & config_beat.keep_full)
                                 | (grant[SOURCE_INTERNAL] & internal_beat.keep_full)
                                 | (grant[SOURCE_NETWORK]  & network_beat.keep_full)
                                 | (grant[SOURCE_HOST]     & host_beat.keep_full);
  assign selected_beat.error     = (grant[SOURCE_CONFIG]   & config_beat.error)
                                 | (grant[SOURCE_INTERNAL] & internal_beat.error)
                                 | (grant[SOURCE_NETWORK]  & network_beat.error)
                                 | (grant[SOURCE_HOST]     & host_beat.error);

  assign out_valid = |(grant & request) & !start_blocked;
  assign out_beat  = selected_beat;
  assign take      = out_valid & out_ready;

  always_comb begin
    out_source = SOURCE_CONFIG;
    if (grant[SOURCE_INTERNAL]) begin
      out_source = SOURCE_INTERNAL;
    end
    if (grant[SOURCE_NETWORK]) begin
      out_source = SOURCE_NETWORK;
    end
    if (grant[SOURCE_HOST]) begin
      out_source = SOURCE_HOST;
    end
  end

  assign config_ready   = grant[SOURCE_CONFIG]   & out_ready;
  assign internal_ready = grant[SOURCE_INTERNAL] & out_ready;
  assign network_ready  = grant[SOURCE_NETWORK]  & out_ready & !start_blocked;
  assign host_ready     = grant[SOURCE_HOST]     & out_ready & !start_blocked;

endmodule
