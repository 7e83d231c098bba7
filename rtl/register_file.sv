// ============================================================================
// register_file.sv
// Configuration and status registers, interrupt and timestamp
// ============================================================================

module register_file
  import scan_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // Register access from the bridge
  input  logic                     request_valid,
  input  logic [15:0]              request_address,
  input  logic                     request_write,
  input  logic [31:0]              request_wdata,
  output logic                     response_valid,
  output logic [31:0]              response_rdata,
  output logic                     response_error,

  // Configuration beats and their results
  output logic                     config_valid,
  input  logic                     config_ready,
  output stream_beat_t             config_beat,
  input  logic                     context_result_valid,
  input  logic [CONTEXT_BITS-1:0]  context_result_data,
  input  logic                     map_result_valid,
  input  logic [MAP_BITS-1:0]      map_result_data,

  // Engine control and status
  output logic                     engine_enable,
  output logic                     active_write,
  output logic [COMMUNICATORS-1:0] active_write_mask,
  output logic [COMMUNICATORS-1:0] active_write_value,
  input  logic [COMMUNICATORS-1:0] active_vector,
  input  logic                     drop_event,
  input  logic [3:0]               drop_cause,
  input  logic [COMM_BITS-1:0]     drop_communicator,
  input  logic                     poison_event,
  input  logic                     done_event,
  input  logic                     done_error,
  input  logic [COMM_BITS-1:0]     done_communicator,
  input  logic [SEQUENCE_BITS-1:0] done_sequence,
  output logic                     tick,
  input  logic                     wait_valid,
  input  logic [COMM_BITS-1:0]     wait_communicator,
  input  logic [7:0]               wait_age,
  output logic [3:0]               crossbar_matrix,
  output logic                     irq_level
);

  // --------------------------------------------------------------------------
  // Register map (word index of the byte offset)
  // --------------------------------------------------------------------------

  localparam logic [5:0] WORD_ID           = 6'h00;
  localparam logic [5:0] WORD_CONTROL      = 6'h01;
  localparam logic [5:0] WORD_IRQ_STATUS   = 6'h02;
  localparam logic [5:0] WORD_IRQ_ENABLE   = 6'h03;
  localparam logic [5:0] WORD_ACTIVE_LO    = 6'h04;
  localparam logic [5:0] WORD_ACTIVE_HI    = 6'h05;
  localparam logic [5:0] WORD_EVENT        = 6'h06;
  localparam logic [5:0] WORD_DROP_COUNT   = 6'h07;
  localparam logic [5:0] WORD_DROP_CAUSE   = 6'h08;
  localparam logic [5:0] WORD_POISON_COUNT = 6'h09;
  localparam logic [5:0] WORD_TIMESTAMP    = 6'h0A;
  localparam logic [5:0] WORD_TICK_DIVIDER = 6'h0B;
  localparam logic [5:0] WORD_WAIT_STATUS  = 6'h0C;
  localparam logic [5:0] WORD_LATE_LIMIT   = 6'h0D;
  localparam logic [5:0] WORD_XBAR_MATRIX  = 6'h0E;
  localparam logic [5:0] WORD_CTX_DATA0    = 6'h10;
  localparam logic [5:0] WORD_CTX_DATA1    = 6'h11;
  localparam logic [5:0] WORD_CTX_DATA2    = 6'h12;
  localparam logic [5:0] WORD_CTX_CMD      = 6'h13;
  localparam logic [5:0] WORD_CTX_READ0    = 6'h18;
  localparam logic [5:0] WORD_MAP_INDEX    = 6'h20;
  localparam logic [5:0] WORD_MAP_DATA_LO  = 6'h21;
  localparam logic [5:0] WORD_MAP_DATA_HI  = 6'h22;
  localparam logic [5:0] WORD_MAP_CMD      = 6'h23;

  localparam logic [31:0] ID_VALUE = {16'h5C4E, 8'h01, 4'h0, 4'(LANES)};

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  logic [5:0] word;
  logic       in_window;
  logic       word_mapped;
  logic       mapped;
  logic       read_access;
  logic       write_access;

  assign word         = request_address[7:2];
  assign in_window    = (request_address[15:8] == 8'h00) & (request_address[1:0] == 2'b00);
  assign read_access  = request_valid & ~request_write & in_window;
  assign write_access = request_valid & request_write & in_window;

  always_comb begin
    case (word)
      6'h0F,
      6'h14,
      6'h15,
      6'h16,
      6'h17:   word_mapped = 1'b0;
      default: word_mapped = (word <= WORD_MAP_CMD);
    endcase
  end

  assign mapped = word_mapped & in_window;

  logic write_control;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_active;
  logic write_tick_divider;
  logic write_xbar_matrix;
  logic write_ctx_data;
  logic write_ctx_cmd;
  logic write_map_index;
  logic write_map_data;
  logic write_map_cmd;
  logic read_event;

  assign write_control      = write_access & (word == WORD_CONTROL);
  assign write_irq_status   = write_access & (word == WORD_IRQ_STATUS);
  assign write_irq_enable   = write_access & (word == WORD_IRQ_ENABLE);
  assign write_active       = write_access & ((word == WORD_ACTIVE_LO) | (word == WORD_ACTIVE_HI));
  assign write_tick_divider = write_access & (word == WORD_TICK_DIVIDER);
  assign write_xbar_matrix  = write_access & (word == WORD_XBAR_MATRIX);
  assign write_ctx_data     = write_access & ((word == WORD_CTX_DATA0) | (word == WORD_CTX_DATA1) | (word == WORD_CTX_DATA2));
  assign write_ctx_cmd      = write_access & (word == WORD_CTX_CMD);
  assign write_map_index    = write_access & (word == WORD_MAP_INDEX);
  assign write_map_data     = write_access & ((word == WORD_MAP_DATA_LO) | (word == WORD_MAP_DATA_HI));
  assign write_map_cmd      = write_access & (word == WORD_MAP_CMD);
  assign read_event         = read_access & (word == WORD_EVENT);

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic [15:0] tick_divider;

  // Status bits: 0 drop, 1 failed collective, 2 completed collective
  assign irq_set   = {done_event & ~done_error, done_event & done_error, drop_event};
  assign irq_clear = write_irq_status ? request_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_enable   <= 1'b0;
      irq_status      <= '0;
      irq_enable      <= '0;
      tick_divider    <= '0;
      crossbar_matrix <= 4'b0011;
      irq_level       <= 1'b0;
    end else begin
      if (write_control) begin
        engine_enable <= request_wdata[0];
      end
      if (write_irq_enable) begin
        irq_enable <= request_wdata[2:0];
      end
      if (write_tick_divider) begin
        tick_divider <= request_wdata[15:0];
      end
      if (write_xbar_matrix) begin
        crossbar_matrix <= request_wdata[3:0];
      end

      // An event in the cycle of its clear stays set
      irq_status <= (irq_status & ~irq_clear) | irq_set;

      // Registered, because the level crosses into the fabric domain
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Active vector writes
  // --------------------------------------------------------------------------

  logic        active_high;
  logic [31:0] active_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_write <= 1'b0;
    end else begin
      active_write <= write_active;
    end
  end

  always_ff @(posedge clk) begin
    if (write_active) begin
      active_high  <= (word == WORD_ACTIVE_HI);
      active_value <= request_wdata;
    end
  end

  assign active_write_mask  = active_high ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
  assign active_write_value = {active_value, active_value};

  // --------------------------------------------------------------------------
  // Event, drop and poison records
  // --------------------------------------------------------------------------

  logic                     event_valid;
  logic                     event_error;
  logic [COMM_BITS-1:0]     event_communicator;
  logic [SEQUENCE_BITS-1:0] event_sequence;
  logic                     cause_valid;
  logic [3:0]               cause_code;
  logic [COMM_BITS-1:0]     cause_communicator;
  logic [31:0]              drop_count;
  logic [31:0]              poison_count;

  // A read clears the valid bit unless a new event arrives in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid        <= 1'b0;
      event_error        <= 1'b0;
      event_communicator <= '0;
      event_sequence     <= '0;
    end else if (done_event) begin
      event_valid        <= 1'b1;
      event_error        <= done_error;
      event_communicator <= done_communicator;
      event_sequence     <= done_sequence;
    end else if (read_event) begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cause_valid        <= 1'b0;
      cause_code         <= '0;
      cause_communicator <= '0;
    end else if (drop_event) begin
      cause_valid        <= 1'b1;
      cause_code         <= drop_cause;
      cause_communicator <= drop_communicator;
    end
  end

  // Saturating counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count   <= '0;
      poison_count <= '0;
    end else begin
      if (drop_event && drop_count != 32'hFFFF_FFFF) begin
        drop_count <= drop_count + 1'b1;
      end
      if (poison_event && poison_count != 32'hFFFF_FFFF) begin
        poison_count <= poison_count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Timestamp
  // --------------------------------------------------------------------------

  // A tick every tick_divider + 1 cycles; the compare is "at or above" so a
  // smaller divider written in mid-count takes effect at once
  logic [15:0] tick_count;
  logic        tick_due;
  logic [31:0] timestamp;

  assign tick_due = (tick_count >= tick_divider);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick       <= 1'b0;
      timestamp  <= '0;
    end else begin
      tick_count <= tick_due ? 16'd0 : tick_count + 1'b1;
      tick       <= tick_due;
      if (tick) begin
        timestamp <= timestamp + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration commands
  // --------------------------------------------------------------------------

  logic                 waiting_context;
  logic                 waiting_map;
  logic [1:0]           command_operation;
  logic [COMM_BITS-1:0] command_communicator;
  logic                 context_done;
  logic                 map_done;
  logic                 context_read_done;
  logic                 map_read_done;

  assign context_done      = waiting_context & context_result_valid;
  assign map_done          = waiting_map & map_result_valid;
  assign context_read_done = context_done & (command_operation == CONFIG_CONTEXT_READ);
  assign map_read_done     = map_done & (command_operation == CONFIG_MAP_READ);

  // The bridge holds the AHB transfer until the result returns, so only one
  // command is ever outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid         <= 1'b0;
      waiting_context      <= 1'b0;
      waiting_map          <= 1'b0;
      command_operation    <= '0;
      command_communicator <= '0;
    end else begin
      if (write_ctx_cmd) begin
        config_valid         <= 1'b1;
        waiting_context      <= 1'b1;
        command_operation    <= request_wdata[8] ? CONFIG_CONTEXT_WRITE : CONFIG_CONTEXT_READ;
        command_communicator <= request_wdata[5:0];
      end else if (write_map_cmd) begin
        config_valid         <= 1'b1;
        waiting_map          <= 1'b1;
        command_operation    <= request_wdata[0] ? CONFIG_MAP_WRITE : CONFIG_MAP_READ;
        command_communicator <= '0;
      end else begin
        if (config_valid && config_ready) begin
          config_valid <= 1'b0;
        end
        if (context_done) begin
          waiting_context <= 1'b0;
        end
        if (map_done) begin
          waiting_map <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------

  logic [31:0]          context_data [3];
  logic [RANK_BITS-1:0] map_index;
  logic [MAP_BITS-1:0]  map_data;
  logic                 staging_enable;
  logic                 staging_clk;

  assign staging_enable = write_ctx_data | write_map_index | write_map_data | map_read_done | ~rst_n;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      context_data[0] <= '0;
      context_data[1] <= '0;
      context_data[2] <= '0;
      map_index       <= '0;
      map_data        <= '0;
    end else begin
      if (write_ctx_data && word == WORD_CTX_DATA0) begin
        context_data[0] <= request_wdata;
      end
      if (write_ctx_data && word == WORD_CTX_DATA1) begin
        context_data[1] <= request_wdata;
      end
      if (write_ctx_data && word == WORD_CTX_DATA2) begin
        context_data[2] <= request_wdata;
      end
      if (write_map_index) begin
        map_index <= request_wdata[RANK_BITS-1:0];
      end
      if (write_map_data && word == WORD_MAP_DATA_LO) begin
        map_data[31:0] <= request_wdata;
      end
      if (write_map_data && word == WORD_MAP_DATA_HI) begin
        map_data[63:32] <= request_wdata;
      end
      if (map_read_done) begin
        map_data <= map_result_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Context read-back
  // --------------------------------------------------------------------------

  logic [CONTEXT_BITS-1:0] context_read;
  logic                    readback_enable;
  logic                    readback_clk;

  assign readback_enable = context_read_done | ~rst_n;

  clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_enable),
    .test_enable (test_enable),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (!rst_n) begin
      context_read <= '0;
    end else begin
      context_read <= context_result_data;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration beat
  // --------------------------------------------------------------------------

  always_comb begin
    config_beat               = '0;
    config_beat.data[1:0]     = command_operation;
    config_beat.data[7:2]     = command_communicator;
    config_beat.data[16:8]    = map_index;
    config_beat.data[63:32]   = context_data[0];
    config_beat.data[95:64]   = context_data[1];
    config_beat.data[127:96]  = context_data[2];
    config_beat.data[191:128] = map_data;
    config_beat.last          = 1'b1;
    config_beat.keep_full     = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (word)
      WORD_ID:           read_data = ID_VALUE;
      WORD_CONTROL:      read_data = {31'd0, engine_enable};
      WORD_IRQ_STATUS:   read_data = {29'd0, irq_status};
      WORD_IRQ_ENABLE:   read_data = {29'd0, irq_enable};
      WORD_ACTIVE_LO:    read_data = active_vector[31:0];
      WORD_ACTIVE_HI:    read_data = active_vector[63:32];
      WORD_EVENT:        read_data = {event_valid, event_error, 8'd0, event_communicator, 8'd0, event_sequence};
      WORD_DROP_COUNT:   read_data = drop_count;
      WORD_DROP_CAUSE:   read_data = {cause_valid, 3'd0, cause_code, 2'd0, cause_communicator, 16'd0};
      WORD_POISON_COUNT: read_data = poison_count;
      WORD_TIMESTAMP:    read_data = timestamp;
      WORD_TICK_DIVIDER: read_data = {16'd0, tick_divider};
      WORD_WAIT_STATUS:  read_data = {wait_valid, 9'd0, wait_communicator, 8'd0, wait_age};
      WORD_LATE_LIMIT:   read_data = 32'd0;
      WORD_XBAR_MATRIX:  read_data = {28'd0, crossbar_matrix};
      WORD_CTX_DATA0:    read_data = context_data[0];
      WORD_CTX_DATA1:    read_data = context_data[1];
      WORD_CTX_DATA2:    read_data = context_data[2];
      WORD_MAP_INDEX:    read_data = {23'd0, map_index};
      WORD_MAP_DATA_LO:  read_data = map_data[31:0];
      WORD_MAP_DATA_HI:  read_data = map_data[63:32];
      default: begin
        if (word[5:3] == WORD_CTX_READ0[5:3]) begin
          read_data = context_read[32*word[2:0] +: 32];
        end
      end
    endcase
  end

  // Commands answer when their result returns, everything else next cycle
  logic immediate;

  assign immediate = request_valid & ~write_ctx_cmd & ~write_map_cmd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      response_valid <= immediate | context_done | map_done;
      response_error <= immediate & ~mapped;
      response_rdata <= (read_access & mapped) ? read_data : 32'd0;
    end
  end

endmodule
