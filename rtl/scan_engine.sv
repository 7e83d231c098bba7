// ============================================================================
// scan_engine.sv
// Collective-offload scan engine, top level
// ============================================================================

module scan_engine
  import scan_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // Receive stream
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [0:0]   rx_tuser,

  // Transmit stream
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [255:0] tx_tdata,
  output logic [31:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic [63:0]  tx_tuser,

  // Host-contribution stream
  input  logic         host_in_tvalid,
  output logic         host_in_tready,
  input  logic [255:0] host_in_tdata,
  input  logic [31:0]  host_in_tkeep,
  input  logic         host_in_tlast,
  input  logic [0:0]   host_in_tuser,

  // Host-result stream
  output logic         host_out_tvalid,
  input  logic         host_out_tready,
  output logic [255:0] host_out_tdata,
  output logic [31:0]  host_out_tkeep,
  output logic         host_out_tlast,
  output logic [0:0]   host_out_tuser,

  // Configuration
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic core_reset_next_n;

  reset_synchronizer u_core_reset (
    .clk          (core_clk),
    .reset_in_n   (core_rst_n),
    .reset_next_n (core_reset_next_n),
    .reset_out_n  (core_reset_n)
  );

  // --------------------------------------------------------------------------
  // Input ports
  // --------------------------------------------------------------------------

  logic         network_valid;
  logic         network_ready;
  stream_beat_t network_beat;
  logic         host_valid;
  logic         host_ready;
  stream_beat_t host_beat;

  rx_port u_rx_port (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .rst_next_n  (core_reset_next_n),
    .test_enable (scan_en),
    .rx_tvalid   (rx_tvalid),
    .rx_tready   (rx_tready),
    .rx_tdata    (rx_tdata),
    .rx_tkeep    (rx_tkeep),
    .rx_tlast    (rx_tlast),
    .rx_tuser    (rx_tuser),
    .beat_valid  (network_valid),
    .beat_ready  (network_ready),
    .beat        (network_beat)
  );

  host_port u_host_port (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .rst_next_n     (core_reset_next_n),
    .test_enable    (scan_en),
    .host_in_tvalid (host_in_tvalid),
    .host_in_tready (host_in_tready),
    .host_in_tdata  (host_in_tdata),
    .host_in_tkeep  (host_in_tkeep),
    .host_in_tlast  (host_in_tlast),
    .host_in_tuser  (host_in_tuser),
    .beat_valid     (host_valid),
    .beat_ready     (host_ready),
    .beat           (host_beat)
  );

  // --------------------------------------------------------------------------
  // Configuration bridge and registers
  // --------------------------------------------------------------------------

  logic                  request_valid;
  logic [15:0]           request_address;
  logic                  request_write;
  logic [31:0]           request_wdata;
  logic                  response_valid;
  logic [31:0]           response_rdata;
  logic                  response_error;
  logic                  irq_level;

  ahb_bridge u_ahb_bridge (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .irq_level       (irq_level)
  );

  logic                     config_valid;
  logic                     config_ready;
  stream_beat_t             config_beat;
  logic                     context_result_valid;
  logic [CONTEXT_BITS-1:0]  context_result_data;
  logic                     map_result_valid;
  logic [MAP_BITS-1:0]      map_result_data;
  logic                     engine_enable;
  logic                     active_write;
  logic [COMMUNICATORS-1:0] active_write_mask;
  logic [COMMUNICATORS-1:0] active_write_value;
  logic [COMMUNICATORS-1:0] active_vector;
  logic                     drop_event;
  logic [3:0]               drop_cause;
  logic [COMM_BITS-1:0]     drop_communicator;
  logic                     poison_event;
  logic                     done_event;
  logic                     done_error;
  logic [COMM_BITS-1:0]     done_communicator;
  logic [SEQUENCE_BITS-1:0] done_sequence;
  logic                     tick;
  logic                     wait_valid;
  logic [COMM_BITS-1:0]     wait_communicator;
  logic [7:0]               wait_age;
  logic [3:0]               crossbar_matrix;

  register_file #(
    .LANES (LANES)
  ) u_register_file (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .request_valid        (request_valid),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .response_valid       (response_valid),
    .response_rdata       (response_rdata),
    .response_error       (response_error),
    .config_valid         (config_valid),
    .config_ready         (config_ready),
    .config_beat          (config_beat),
    .context_result_valid (context_result_valid),
    .context_result_data  (context_result_data),
    .map_result_valid     (map_result_valid),
    .map_result_data      (map_result_data),
    .engine_enable        (engine_enable),
    .active_write         (active_write),
    .active_write_mask    (active_write_mask),
    .active_write_value   (active_write_value),
    .active_vector        (active_vector),
    .drop_event           (drop_event),
    .drop_cause           (drop_cause),
    .drop_communicator    (drop_communicator),
    .poison_event         (poison_event),
    .done_event           (done_event),
    .done_error           (done_error),
    .done_communicator    (done_communicator),
    .done_sequence        (done_sequence),
    .tick                 (tick),
    .wait_valid           (wait_valid),
    .wait_communicator    (wait_communicator),
    .wait_age             (wait_age),
    .crossbar_matrix      (crossbar_matrix),
    .irq_level            (irq_level)
  );

  // --------------------------------------------------------------------------
  // Frame arbitration and header pipeline
  // --------------------------------------------------------------------------

  logic         internal_valid;
  logic         internal_ready;
  stream_beat_t internal_beat;
  logic         internal_queue_full;
  logic         granted_valid;
  logic         granted_ready;
  stream_beat_t granted_beat;
  logic [1:0]   granted_source;

  operand_arbiter u_operand_arbiter (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .config_valid   (config_valid),
    .config_ready   (config_ready),
    .config_beat    (config_beat),
    .internal_valid (internal_valid),
    .internal_ready (internal_ready),
    .internal_beat  (internal_beat),
    .network_valid  (network_valid),
    .network_ready  (network_ready),
    .network_beat   (network_beat),
    .host_valid     (host_valid),
    .host_ready     (host_ready),
    .host_beat      (host_beat),
    .hold_external  (internal_queue_full),
    .out_valid      (granted_valid),
    .out_ready      (granted_ready),
    .out_beat       (granted_beat),
    .out_source     (granted_source)
  );

  logic                    context_read;
  logic [COMM_BITS-1:0]    context_read_index;
  logic                    context_read_blocked;
  logic [CONTEXT_BITS-1:0] context_read_data;
  logic                    context_write;
  logic [COMM_BITS-1:0]    context_write_index;
  logic [CONTEXT_BITS-1:0] context_write_data;
  logic                    parsed_valid;
  logic                    parsed_ready;
  stream_beat_t            parsed_beat;
  logic [1:0]              parsed_source;
  logic                    parsed_frame_start;
  logic                    parsed_malformed;

  header_parser u_header_parser (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .in_valid             (granted_valid),
    .in_ready             (granted_ready),
    .in_beat              (granted_beat),
    .in_source            (granted_source),
    .context_read         (context_read),
    .context_read_index   (context_read_index),
    .context_read_blocked (context_read_blocked),
    .out_valid            (parsed_valid),
    .out_ready            (parsed_ready),
    .out_beat             (parsed_beat),
    .out_source           (parsed_source),
    .out_frame_start      (parsed_frame_start),
    .out_malformed        (parsed_malformed)
  );

  context_store u_context_store (
    .clk          (core_clk),
    .read         (context_read),
    .read_index   (context_read_index),
    .read_blocked (context_read_blocked),
    .read_data    (context_read_data),
    .write        (context_write),
    .write_index  (context_write_index),
    .write_data   (context_write_data)
  );

  logic        slot_valid;
  logic        slot_ready;
  issue_slot_t slot;

  schedule_unit u_schedule_unit (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .in_valid             (parsed_valid),
    .in_ready             (parsed_ready),
    .in_beat              (parsed_beat),
    .in_source            (parsed_source),
    .in_frame_start       (parsed_frame_start),
    .in_malformed         (parsed_malformed),
    .context_read_data    (context_read_data),
    .context_write        (context_write),
    .context_write_index  (context_write_index),
    .context_write_data   (context_write_data),
    .slot_valid           (slot_valid),
    .slot_ready           (slot_ready),
    .slot                 (slot),
    .internal_valid       (internal_valid),
    .internal_ready       (internal_ready),
    .internal_beat        (internal_beat),
    .internal_queue_full  (internal_queue_full),
    .engine_enable        (engine_enable),
    .active_write         (active_write),
    .active_write_mask    (active_write_mask),
    .active_write_value   (active_write_value),
    .active_vector        (active_vector),
    .context_result_valid (context_result_valid),
    .context_result_data  (context_result_data),
    .drop_event           (drop_event),
    .drop_cause           (drop_cause),
    .drop_communicator    (drop_communicator),
    .poison_event         (poison_event),
    .done_event           (done_event),
    .done_error           (done_error),
    .done_communicator    (done_communicator),
    .done_sequence        (done_sequence),
    .tick                 (tick),
    .wait_valid           (wait_valid),
    .wait_communicator    (wait_communicator),
    .wait_age             (wait_age)
  );

  // --------------------------------------------------------------------------
  // Partial sums and lanes
  // --------------------------------------------------------------------------

  logic                       tx_credit;
  logic                       host_credit;
  logic                       tx_take;
  logic                       host_take;
  logic                       lane_valid;
  lane_control_t [LANES-1:0]  lane_control;
  logic [WORD_BITS*LANES-1:0] operand_a;
  logic [WORD_BITS*LANES-1:0] operand_b;
  logic [WORD_BITS*LANES-1:0] operand_x;
  logic                       result_valid;
  logic [WORD_BITS*LANES-1:0] result_inclusive;
  logic [WORD_BITS*LANES-1:0] result_host;
  logic                       writeback_valid;
  send_tag_t                  writeback_tag;
  logic                       writeback_phase;

  psum_store #(
    .LANES (LANES)
  ) u_psum_store (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .slot_valid       (slot_valid),
    .slot_ready       (slot_ready),
    .slot             (slot),
    .tx_credit        (tx_credit),
    .host_credit      (host_credit),
    .tx_take          (tx_take),
    .host_take        (host_take),
    .lane_valid       (lane_valid),
    .lane_control     (lane_control),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .operand_x        (operand_x),
    .result_valid     (result_valid),
    .result_inclusive (result_inclusive),
    .writeback_valid  (writeback_valid),
    .writeback_tag    (writeback_tag),
    .writeback_phase  (writeback_phase)
  );

  reduction_array #(
    .LANES (LANES)
  ) u_reduction_array (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .in_valid         (lane_valid),
    .in_control       (lane_control),
    .in_a             (operand_a),
    .in_b             (operand_b),
    .in_x             (operand_x),
    .out_valid        (result_valid),
    .out_inclusive    (result_inclusive),
    .out_host         (result_host)
  );

  // --------------------------------------------------------------------------
  // Send unit and rank map
  // --------------------------------------------------------------------------

  logic                 map_read;
  logic                 map_write;
  logic [RANK_BITS-1:0] map_index;
  logic [MAP_BITS-1:0]  map_write_data;
  logic [MAP_BITS-1:0]  map_read_data;

  send_unit #(
    .LANES (LANES)
  ) u_send_unit (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .rst_next_n       (core_reset_next_n),
    .test_enable      (scan_en),
    .writeback_valid  (writeback_valid),
    .writeback_tag    (writeback_tag),
    .writeback_phase  (writeback_phase),
    .result_inclusive (result_inclusive),
    .result_host      (result_host),
    .tx_credit        (tx_credit),
    .host_credit      (host_credit),
    .tx_take          (tx_take),
    .host_take        (host_take),
    .map_read         (map_read),
    .map_write        (map_write),
    .map_index        (map_index),
    .map_write_data   (map_write_data),
    .map_read_data    (map_read_data),
    .map_result_valid (map_result_valid),
    .map_result_data  (map_result_data),
    .crossbar_matrix  (crossbar_matrix),
    .tx_tvalid        (tx_tvalid),
    .tx_tready        (tx_tready),
    .tx_tdata         (tx_tdata),
    .tx_tkeep         (tx_tkeep),
    .tx_tlast         (tx_tlast),
    .tx_tuser         (tx_tuser),
    .host_out_tvalid  (host_out_tvalid),
    .host_out_tready  (host_out_tready),
    .host_out_tdata   (host_out_tdata),
    .host_out_tkeep   (host_out_tkeep),
    .host_out_tlast   (host_out_tlast),
    .host_out_tuser   (host_out_tuser)
  );

  rank_map u_rank_map (
    .clk        (core_clk),
    .read       (map_read),
    .write      (map_write),
    .index      (map_index),
    .write_data (map_write_data),
    .read_data  (map_read_data)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement; the RTL only reserves the ports
  assign scan_out = '0;

endmodule
