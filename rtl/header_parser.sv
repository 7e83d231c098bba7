// ============================================================================
// header_parser.sv
// PH stage format checks, frame tracking and context read
// ============================================================================

module header_parser
  import scan_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  stream_beat_t         in_beat,
  input  logic [1:0]           in_source,

  output logic                 context_read,
  output logic [COMM_BITS-1:0] context_read_index,
  input  logic                 context_read_blocked,

  output logic                 out_valid,
  input  logic                 out_ready,
  output stream_beat_t         out_beat,
  output logic [1:0]           out_source,
  output logic                 out_frame_start,
  output logic                 out_malformed
);

  logic                 expect_start;
  logic                 external;
  logic                 kind_bad;
  logic                 reserved_bad;
  logic                 host_fields_bad;
  logic                 code_bad;
  logic                 header_bad;
  logic                 beat_bad;
  logic                 malformed;
  logic                 map_access;
  logic                 needs_read;
  logic [COMM_BITS-1:0] read_index;
  logic                 take;
  logic                 held;

  logic                 ph_valid;
  stream_beat_t         ph_beat;
  logic [1:0]           ph_source;
  logic                 ph_frame_start;
  logic                 ph_malformed;
  logic                 ph_needs_read;
  logic [COMM_BITS-1:0] ph_read_index;
  logic                 ph_clk;

  // --------------------------------------------------------------------------
  // Static format checks
  // --------------------------------------------------------------------------

  assign external = (in_source == SOURCE_NETWORK) | (in_source == SOURCE_HOST);

  // Kind against source
  assign kind_bad = (in_source == SOURCE_NETWORK) ? (in_beat.data[3:0] != KIND_NETWORK)
                                                  : (in_beat.data[3:0] != KIND_HOST_INPUT);

  // The error bit of word 1 belongs to output frames, so input frames must
  // leave it zero.
  assign reserved_bad = in_beat.data[31]
                      | (|in_beat.data[63:44])
                      | (|in_beat.data[95:73])
                      | (|in_beat.data[255:96]);

  // Host contributions carry step 0 and no destination rank.
  assign host_fields_bad = (in_source == SOURCE_HOST)
                         & ((|in_beat.data[30:27]) | (|in_beat.data[72:64]));

  // Unused dtype and op codes and lengths outside 1 to 16
  assign code_bad = (in_beat.data[40:39] == 2'd3)
                  | (in_beat.data[42:41] == 2'd3)
                  | (in_beat.data[38:34] == 5'd0)
                  | (in_beat.data[38:34] > 5'd16);

  // A header with tlast has no payload, so it is malformed too.
  assign header_bad = kind_bad | reserved_bad | host_fields_bad | code_bad | in_beat.last;

  // Whole words on every beat
  assign beat_bad = !in_beat.keep_full;

  // A frame stays malformed from its first bad beat to its last beat.
  always_comb begin
    malformed = 1'b0;
    if (external) begin
      if (expect_start) begin
        malformed = header_bad | beat_bad;
      end else begin
        malformed = ph_malformed | beat_bad;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Context read request
  // --------------------------------------------------------------------------

  // Rank-map accesses of the register file read no context.
  assign map_access = (in_source == SOURCE_CONFIG)
                    & ((in_beat.data[1:0] == CONFIG_MAP_READ) | (in_beat.data[1:0] == CONFIG_MAP_WRITE));
  assign needs_read = expect_start & !map_access;
  assign read_index = (in_source == SOURCE_CONFIG) ? in_beat.data[7:2] : in_beat.data[9:4];

  assign context_read       = ph_valid & ph_needs_read;
  assign context_read_index = ph_read_index;

  // --------------------------------------------------------------------------
  // PH register
  // --------------------------------------------------------------------------

  // A frame-start beat moves on only in a cycle whose context read reaches
  // the macro, so its data is valid in the first PC cycle.
  assign held      = ph_needs_read & context_read_blocked;
  assign out_valid = ph_valid & !held;
  assign in_ready  = !ph_valid | (out_ready & !held);
  assign take      = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ph_valid       <= 1'b0;
      ph_source      <= SOURCE_CONFIG;
      ph_frame_start <= 1'b0;
      ph_malformed   <= 1'b0;
      ph_needs_read  <= 1'b0;
      ph_read_index  <= '0;
      expect_start   <= 1'b1;
    end else begin
      if (in_ready) begin
        ph_valid <= in_valid;
      end
      if (take) begin
        ph_source      <= in_source;
        ph_frame_start <= expect_start;
        ph_malformed   <= malformed;
        ph_needs_read  <= needs_read;
        ph_read_index  <= read_index;
        expect_start   <= in_beat.last;
      end
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (ph_clk)
  );

  always_ff @(posedge ph_clk) begin
    ph_beat <= in_beat;
  end

  assign out_beat        = ph_beat;
  assign out_source      = ph_source;
  assign out_frame_start = ph_frame_start;
  assign out_malformed   = ph_malformed;

endmodule
