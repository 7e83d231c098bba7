// ============================================================================
// send_unit.sv
// Result multicast, header build and output streams
// ============================================================================

module send_unit
  import scan_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_next_n,
  input  logic                       test_enable,

  // Results at write-back, a beat or half a beat at a time
  input  logic                       writeback_valid,
  input  send_tag_t                  writeback_tag,
  input  logic                       writeback_phase,
  input  logic [WORD_BITS*LANES-1:0] result_inclusive,
  input  logic [WORD_BITS*LANES-1:0] result_host,

  // Issue credits
  output logic                       tx_credit,
  output logic                       host_credit,
  input  logic                       tx_take,
  input  logic                       host_take,

  // Rank map
  output logic                       map_read,
  output logic                       map_write,
  output logic [RANK_BITS-1:0]       map_index,
  output logic [MAP_BITS-1:0]        map_write_data,
  input  logic [MAP_BITS-1:0]        map_read_data,
  output logic                       map_result_valid,
  output logic [MAP_BITS-1:0]        map_result_data,

  input  logic [3:0]                 crossbar_matrix,

  // Transmit stream
  output logic                       tx_tvalid,
  input  logic                       tx_tready,
  output logic [255:0]               tx_tdata,
  output logic [31:0]                tx_tkeep,
  output logic                       tx_tlast,
  output logic [63:0]                tx_tuser,

  // Host-result stream
  output logic                       host_out_tvalid,
  input  logic                       host_out_tready,
  output logic [255:0]               host_out_tdata,
  output logic [31:0]                host_out_tkeep,
  output logic                       host_out_tlast,
  output logic [0:0]                 host_out_tuser
);

  // Entry layouts: tx {header, last, mark, data}, host {last, mark, data}.
  // A tx header entry carries its destination header in data words 3 and 4,
  // which are reserved in the header beat, and it moves to tuser at the port.
  localparam int TX_ENTRY_BITS   = BEAT_BITS + 3;
  localparam int HOST_ENTRY_BITS = BEAT_BITS + 2;
  localparam int DATA_BITS       = WORD_BITS * LANES;

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  // With 4 lanes a payload beat arrives as phase 0 (words 0 to 3), then
  // phase 1 (words 4 to 7), and each half loads its part of the XB register,
  // so assembly adds no cycle. A header or map slot arrives as phase 0 alone
  // and completes at once, since only its low words are used.
  localparam int LAST_PHASE = BEAT_BITS / DATA_BITS - 1;

  logic                 beat_valid;
  logic [BEAT_BITS-1:0] xb_inclusive;
  logic [BEAT_BITS-1:0] xb_host;

  assign beat_valid = writeback_valid & ((writeback_phase == 1'(LAST_PHASE)) | writeback_tag.header |
                                         writeback_tag.config_access);

  if (DATA_BITS == BEAT_BITS) begin : gen_whole
    logic xb_data_clk;

    clock_gate u_xb_gate (
      .clk         (clk),
      .enable      (writeback_valid | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (xb_data_clk)
    );

    always_ff @(posedge xb_data_clk) begin
      xb_inclusive <= result_inclusive;
      xb_host      <= result_host;
    end
  end else begin : gen_halves
    logic                 low_clk;
    logic                 high_clk;
    logic [DATA_BITS-1:0] low_inclusive;
    logic [DATA_BITS-1:0] low_host;
    logic [DATA_BITS-1:0] high_inclusive;
    logic [DATA_BITS-1:0] high_host;

    clock_gate u_xb_low_gate (
      .clk         (clk),
      .enable      ((writeback_valid & !writeback_phase) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    clock_gate u_xb_high_gate (
      .clk         (clk),
      .enable      ((writeback_valid & writeback_phase) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_inclusive <= result_inclusive;
      low_host      <= result_host;
    end

    always_ff @(posedge high_clk) begin
      high_inclusive <= result_inclusive;
      high_host      <= result_host;
    end

    assign xb_inclusive = {high_inclusive, low_inclusive};
    assign xb_host      = {high_host, low_host};
  end

  // --------------------------------------------------------------------------
  // Rank map access at write-back
  // --------------------------------------------------------------------------

  assign map_read       = beat_valid & writeback_tag.map_read;
  assign map_write      = beat_valid & writeback_tag.map_write;
  assign map_index      = writeback_tag.map_index;
  assign map_write_data = result_inclusive[MAP_BITS-1:0];

  // --------------------------------------------------------------------------
  // XB stage registers
  // --------------------------------------------------------------------------

  logic                 xb_valid;
  logic                 xb_header;
  logic                 xb_last;
  logic                 xb_error_mark;
  logic                 xb_to_tx;
  logic                 xb_to_host;
  logic                 xb_map_read;
  logic                 xb_map_result;
  logic [3:0]           frame_matrix;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid      <= 1'b0;
      xb_to_tx      <= 1'b0;
      xb_to_host    <= 1'b0;
      xb_map_read   <= 1'b0;
      xb_map_result <= 1'b0;
    end else begin
      xb_valid      <= beat_valid;
      xb_to_tx      <= beat_valid & writeback_tag.to_tx;
      xb_to_host    <= beat_valid & writeback_tag.to_host;
      xb_map_read   <= map_read;
      xb_map_result <= beat_valid & writeback_tag.config_access & (writeback_tag.map_read | writeback_tag.map_write);
    end
  end

  always_ff @(posedge clk) begin
    xb_header     <= writeback_tag.header;
    xb_last       <= writeback_tag.last;
    xb_error_mark <= writeback_tag.error_mark;
  end

  // The matrix is sampled with each header, so a register write in mid-frame
  // never cuts a frame short on one output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_matrix <= 4'b0011;
    end else if (beat_valid & writeback_tag.header) begin
      frame_matrix <= crossbar_matrix;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration map result
  // --------------------------------------------------------------------------

  assign map_result_valid = xb_valid & xb_map_result;
  assign map_result_data  = map_read_data;

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  logic [1:0]           pass;
  logic [BEAT_BITS-1:0] tx_beat;
  logic [BEAT_BITS-1:0] host_beat;

  crossbar u_crossbar (
    .valid          (xb_valid),
    .destination    ({xb_to_host, xb_to_tx}),
    .matrix         (frame_matrix),
    .inclusive_data (xb_inclusive),
    .host_data      (xb_host),
    .out_valid      (pass),
    .tx_data        (tx_beat),
    .host_out_data  (host_beat)
  );

  // --------------------------------------------------------------------------
  // Header build
  // --------------------------------------------------------------------------

  // A header slot carries the output header as its inclusive value. Reserved
  // bits are cleared here, whatever the slot held.
  logic [31:0]          header_word0;
  logic [31:0]          header_word1;
  logic [31:0]          header_word2;
  logic [31:0]          host_header_word0;
  logic [MAP_BITS-1:0]  destination_header;
  logic [BEAT_BITS-1:0] tx_header_beat;
  logic [BEAT_BITS-1:0] host_header_beat;

  assign header_word0 = {1'b0, xb_inclusive[30:0]};
  assign header_word1 = {19'd0, xb_inclusive[44] | xb_error_mark, xb_inclusive[43:32]};
  assign header_word2 = {23'd0, xb_inclusive[72:64]};

  // Host result header: kind 3, step 0, no destination rank
  assign host_header_word0 = {1'b0, 4'd0, header_word0[26:4], KIND_HOST_RESULT};

  assign destination_header = xb_map_read ? map_read_data : '0;

  assign tx_header_beat   = {96'd0, destination_header, header_word2, header_word1, header_word0};
  assign host_header_beat = {192'd0, header_word1, host_header_word0};

  // --------------------------------------------------------------------------
  // Transmit FIFO and output stage
  // --------------------------------------------------------------------------

  logic                     xb_mark;
  logic [TX_ENTRY_BITS-1:0] tx_entry;
  logic [TX_ENTRY_BITS-1:0] tx_source;
  logic                     tx_empty;
  logic                     tx_free;
  logic                     tx_bypass;
  logic                     tx_push;
  logic                     tx_pop;
  logic                     tx_load;
  logic                     tx_discard;

  assign xb_mark  = xb_last & xb_error_mark;
  assign tx_entry = {xb_header, xb_last, xb_mark, xb_header ? tx_header_beat : tx_beat};

  // A beat that finds the FIFO empty and the output stage ready skips the
  // FIFO. The stage's ready is a register, so the port's ready reaches only
  // the stage and never the FIFO or credit logic.
  assign tx_bypass  = pass[0] & tx_empty & tx_free;
  assign tx_push    = pass[0] & ~tx_bypass;
  assign tx_pop     = ~tx_empty & tx_free;
  assign tx_load    = tx_bypass | tx_pop;
  assign tx_discard = xb_to_tx & ~tx_push;

  output_fifo #(
    .WIDTH (TX_ENTRY_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_tx_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (tx_push),
    .push_data   (tx_entry),
    .pop         (tx_pop),
    .out_data    (tx_source),
    .empty       (tx_empty),
    .take        (tx_take),
    .discard     (tx_discard),
    .credit      (tx_credit)
  );

  // Output stage
  localparam int TX_PORT_BITS = BEAT_BITS + 64 + 1;

  logic                     tx_source_header;
  logic                     tx_source_last;
  logic                     tx_source_mark;
  logic [BEAT_BITS-1:0]     tx_source_data;
  logic [TX_PORT_BITS-1:0]  tx_port_beat;
  logic [TX_PORT_BITS-1:0]  tx_port_out;
  logic [63:0]              tx_port_user;
  logic [BEAT_BITS-1:0]     tx_port_data;

  assign {tx_source_header, tx_source_last, tx_source_mark, tx_source_data} = tx_source;

  // A header entry is zero above word 4, so only words 3 and 4, which carry
  // its destination header to tuser, are cleared here. The stage loads in
  // reset, and last and tuser are cleared then, as the interface gives.
  assign tx_port_user = tx_source_header ? tx_source_data[159:96] : {63'd0, tx_source_mark};
  assign tx_port_data = {tx_source_data[255:160], tx_source_header ? 64'd0 : tx_source_data[159:96], tx_source_data[95:0]};
  assign tx_port_beat = {tx_source_last & rst_n, tx_port_user & {64{rst_n}}, tx_port_data};

  skid_buffer #(
    .WIDTH (TX_PORT_BITS)
  ) u_tx_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_next_n  (rst_next_n),
    .test_enable (test_enable),
    .in_valid    (tx_load),
    .in_ready    (tx_free),
    .in_data     (tx_port_beat),
    .out_valid   (tx_tvalid),
    .out_ready   (tx_tready),
    .out_data    (tx_port_out)
  );

  assign {tx_tlast, tx_tuser, tx_tdata} = tx_port_out;

  assign tx_tkeep = '1;

  // --------------------------------------------------------------------------
  // Host-result FIFO and output stage
  // --------------------------------------------------------------------------

  logic [HOST_ENTRY_BITS-1:0] host_entry;
  logic [HOST_ENTRY_BITS-1:0] host_source;
  logic                       host_empty;
  logic                       host_free;
  logic                       host_bypass;
  logic                       host_push;
  logic                       host_pop;
  logic                       host_load;
  logic                       host_discard;

  assign host_entry = {xb_last, xb_mark, xb_header ? host_header_beat : host_beat};

  assign host_bypass  = pass[1] & host_empty & host_free;
  assign host_push    = pass[1] & ~host_bypass;
  assign host_pop     = ~host_empty & host_free;
  assign host_load    = host_bypass | host_pop;
  assign host_discard = xb_to_host & ~host_push;

  output_fifo #(
    .WIDTH (HOST_ENTRY_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_host_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (host_push),
    .push_data   (host_entry),
    .pop         (host_pop),
    .out_data    (host_source),
    .empty       (host_empty),
    .take        (host_take),
    .discard     (host_discard),
    .credit      (host_credit)
  );

  // Output stage
  logic [HOST_ENTRY_BITS-1:0] host_port_beat;
  logic [HOST_ENTRY_BITS-1:0] host_port_out;

  assign host_port_beat = {host_source[BEAT_BITS+1:BEAT_BITS] & {2{rst_n}}, host_source[BEAT_BITS-1:0]};

  skid_buffer #(
    .WIDTH (HOST_ENTRY_BITS)
  ) u_host_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_next_n  (rst_next_n),
    .test_enable (test_enable),
    .in_valid    (host_load),
    .in_ready    (host_free),
    .in_data     (host_port_beat),
    .out_valid   (host_out_tvalid),
    .out_ready   (host_out_tready),
    .out_data    (host_port_out)
  );

  assign {host_out_tlast, host_out_tuser, host_out_tdata} = host_port_out;

  assign host_out_tkeep = '1;

endmodule
