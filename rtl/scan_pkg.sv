// ============================================================================
// scan_pkg.sv
// Shared constants, codes, records and carry networks
// ============================================================================

package scan_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int BEAT_BITS      = 256;
  localparam int KEEP_BITS      = 32;
  localparam int WORD_BITS      = 32;
  localparam int COMMUNICATORS  = 64;
  localparam int COMM_BITS      = 6;
  localparam int RANK_BITS      = 9;
  localparam int ENTRY_BITS     = 10;
  localparam int BANKS          = 4;
  localparam int ROW_BITS       = 8;
  localparam int MAP_BITS       = 64;
  localparam int CONTEXT_BITS   = 256;
  localparam int SEQUENCE_BITS  = 8;
  localparam int STEP_BITS      = 4;
  localparam int PARK_STEPS     = 10;
  localparam int FIFO_DEPTH     = 10;

  // --------------------------------------------------------------------------
  // Header codes
  // --------------------------------------------------------------------------

  localparam logic [3:0] KIND_NETWORK     = 4'd1;
  localparam logic [3:0] KIND_HOST_INPUT  = 4'd2;
  localparam logic [3:0] KIND_HOST_RESULT = 4'd3;

  localparam logic [1:0] DTYPE_INT32 = 2'd0;
  localparam logic [1:0] DTYPE_FP32  = 2'd1;
  localparam logic [1:0] DTYPE_BF16  = 2'd2;

  localparam logic [1:0] OP_SUM = 2'd0;
  localparam logic [1:0] OP_MIN = 2'd1;
  localparam logic [1:0] OP_MAX = 2'd2;

  // Lane function and host value select
  localparam logic [1:0] FUNC_COMBINE = 2'd0;
  localparam logic [1:0] FUNC_PASS_A  = 2'd1;
  localparam logic [1:0] FUNC_PASS_B  = 2'd2;

  localparam logic [1:0] HOST_RESULT   = 2'd0;
  localparam logic [1:0] HOST_HELD     = 2'd1;
  localparam logic [1:0] HOST_SUBTRACT = 2'd2;
  localparam logic [1:0] HOST_ZERO     = 2'd3;

  // Operand B forwarding source, one-hot so that no lane decodes it
  localparam logic [2:0] FORWARD_NONE = 3'b000;
  localparam logic [2:0] FORWARD_EX2  = 3'b001;
  localparam logic [2:0] FORWARD_EX3  = 3'b010;
  localparam logic [2:0] FORWARD_WB   = 3'b100;

  // Arbiter sources, in base priority order
  localparam logic [1:0] SOURCE_CONFIG   = 2'd0;
  localparam logic [1:0] SOURCE_INTERNAL = 2'd1;
  localparam logic [1:0] SOURCE_NETWORK  = 2'd2;
  localparam logic [1:0] SOURCE_HOST     = 2'd3;

  // Configuration access operations
  localparam logic [1:0] CONFIG_CONTEXT_READ  = 2'd0;
  localparam logic [1:0] CONFIG_CONTEXT_WRITE = 2'd1;
  localparam logic [1:0] CONFIG_MAP_READ      = 2'd2;
  localparam logic [1:0] CONFIG_MAP_WRITE     = 2'd3;

  // Drop causes
  localparam logic [3:0] DROP_MALFORMED   = 4'd1;
  localparam logic [3:0] DROP_INACTIVE    = 4'd2;
  localparam logic [3:0] DROP_SEQUENCE    = 4'd3;
  localparam logic [3:0] DROP_STALE       = 4'd4;
  localparam logic [3:0] DROP_MISMATCH    = 4'd5;
  localparam logic [3:0] DROP_RANK        = 4'd6;
  localparam logic [3:0] DROP_SEGMENT     = 4'd7;
  localparam logic [3:0] DROP_DISABLED    = 4'd8;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // One beat of an input stream after its port register
  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic                 last;
    logic                 keep_full;
    logic                 error;
  } stream_beat_t;

  // One issue slot from the schedule unit to the array (PC to AR)
  typedef struct packed {
    logic                  header;
    logic                  last;
    logic                  error_mark;
    logic                  config_access;
    logic [1:0]            dtype;
    logic [1:0]            op;
    logic [1:0]            func;
    logic [1:0]            host_select;
    logic                  a_from_bank;
    logic                  read0;
    logic [ENTRY_BITS-1:0] read0_entry;
    logic                  read1;
    logic [ENTRY_BITS-1:0] read1_entry;
    logic                  write;
    logic [ENTRY_BITS-1:0] write_entry;
    logic                  to_tx;
    logic                  to_host;
    logic                  map_read;
    logic                  map_write;
    logic [RANK_BITS-1:0]  map_index;
    logic [BEAT_BITS-1:0]  data;
  } issue_slot_t;

  // Controls that travel with a beat from RD into the lanes
  typedef struct packed {
    logic [1:0] dtype;
    logic [1:0] op;
    logic [1:0] func;
    logic [1:0] host_select;
    logic [2:0] forward_b;
  } lane_control_t;

  // What the send unit needs of a beat at WB
  typedef struct packed {
    logic                 header;
    logic                 last;
    logic                 error_mark;
    logic                 config_access;
    logic                 to_tx;
    logic                 to_host;
    logic                 map_read;
    logic                 map_write;
    logic [RANK_BITS-1:0] map_index;
  } send_tag_t;

  // --------------------------------------------------------------------------
  // Carry networks
  // --------------------------------------------------------------------------

  // Synthesis sizes the adders that it builds from + and - to its own
  // estimate, which has come out as ripple chains on the lane loop. These
  // write the carries as a parallel prefix tree (Sklansky), so the depth
  // stays logarithmic. Narrower words are zero-extended by the caller.
  function automatic logic [WORD_BITS:0] prefix_sum(input logic [WORD_BITS-1:0] x,
                                                    input logic [WORD_BITS-1:0] y,
                                                    input logic                 carry_in);
    logic [WORD_BITS-1:0] generate_bits;
    logic [WORD_BITS-1:0] propagate_bits;
    logic [WORD_BITS-1:0] group_generate;
    logic [WORD_BITS-1:0] group_propagate;
    logic [WORD_BITS:0]   carries;
    int                   source;

    generate_bits     = x & y;
    propagate_bits    = x ^ y;
    group_generate    = generate_bits;
    group_propagate   = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);

    for (int level = 0; (1 << level) < WORD_BITS; level++) begin
      for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
        if (bit_index[level]) begin
          source                     = ((bit_index >> level) << level) - 1;
          group_generate[bit_index]  = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[source]);
          group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[source];
        end
      end
    end

    carries = {group_generate, carry_in};
    return {carries[WORD_BITS], propagate_bits ^ carries[WORD_BITS-1:0]};
  endfunction

  // Carry out alone, as a balanced tree
  function automatic logic prefix_carry(input logic [WORD_BITS-1:0] x,
                                        input logic [WORD_BITS-1:0] y,
                                        input logic                 carry_in);
    logic [WORD_BITS-1:0] group_generate;
    logic [WORD_BITS-1:0] group_propagate;

    group_generate    = x & y;
    group_propagate   = x ^ y;
    group_generate[0] = group_generate[0] | (group_propagate[0] & carry_in);

    for (int span = 1; span < WORD_BITS; span = span * 2) begin
      for (int bit_index = 2 * span - 1; bit_index < WORD_BITS; bit_index += 2 * span) begin
        group_generate[bit_index]  = group_generate[bit_index] |
                                     (group_propagate[bit_index] & group_generate[bit_index-span]);
        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index-span];
      end
    end

    return group_generate[WORD_BITS-1];
  endfunction

endpackage
