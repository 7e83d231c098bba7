// ============================================================================
// ahb_bridge.sv
// AHB-Lite slave and request crossing to the core
// ============================================================================

module ahb_bridge (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // AHB-Lite slave, fabric domain
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // Register access, core domain
  output logic        request_valid,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        irq_level
);

  // ==========================================================================
  // Fabric domain
  // ==========================================================================

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_CAPTURE,
    BUS_REQUEST,
    BUS_WAIT,
    BUS_DONE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  bus_state_t  bus_state;
  bus_state_t  bus_state_next;
  logic        request_pending;
  logic        request_pending_next;
  logic [15:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [31:0] response_rdata_held;
  logic        response_error_held;
  logic        core_running_seen;
  logic        irq_seen;
  logic [1:0]  irq_hold;

  // --------------------------------------------------------------------------
  // Crossings into the fabric domain
  // --------------------------------------------------------------------------

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (fabric_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (fabric_clk),
    .data_in  (core_rst_n),
    .data_out (core_running_seen)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk      (fabric_clk),
    .data_in  (irq_level),
    .data_out (irq_seen)
  );

  // --------------------------------------------------------------------------
  // Transfer decode
  // --------------------------------------------------------------------------

  // hburst and hprot change nothing: every beat is a single word access
  logic address_phase;
  logic transfer_legal;
  logic accepting;

  assign address_phase  = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign transfer_legal = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign accepting      = (bus_state == BUS_IDLE) | (bus_state == BUS_DONE) | (bus_state == BUS_ERROR_SECOND);

  // --------------------------------------------------------------------------
  // Slave state machine
  // --------------------------------------------------------------------------

  // While the core domain is seen in reset, every transfer, the pending one
  // included, ends in an ERROR response and the request is withdrawn
  always_comb begin
    bus_state_next       = bus_state;
    request_pending_next = request_pending;

    case (bus_state)
      BUS_IDLE,
      BUS_DONE,
      BUS_ERROR_SECOND: begin
        if (!address_phase) begin
          bus_state_next = BUS_IDLE;
        end else if (!transfer_legal || !core_running_seen) begin
          bus_state_next = BUS_ERROR_FIRST;
        end else begin
          bus_state_next = BUS_CAPTURE;
        end
      end

      BUS_CAPTURE,
      BUS_REQUEST: begin
        if (!core_running_seen) begin
          bus_state_next = BUS_ERROR_FIRST;
        end else if (!acknowledge_seen) begin
          bus_state_next       = BUS_WAIT;
          request_pending_next = 1'b1;
        end else begin
          bus_state_next = BUS_REQUEST;
        end
      end

      BUS_WAIT: begin
        if (!core_running_seen) begin
          bus_state_next       = BUS_ERROR_FIRST;
          request_pending_next = 1'b0;
        end else if (acknowledge_seen) begin
          bus_state_next       = response_error_held ? BUS_ERROR_FIRST : BUS_DONE;
          request_pending_next = 1'b0;
        end
      end

      BUS_ERROR_FIRST: begin
        bus_state_next = BUS_ERROR_SECOND;
      end

      default: begin
        bus_state_next       = BUS_IDLE;
        request_pending_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      bus_state       <= BUS_IDLE;
      request_pending <= 1'b0;
      ahb_hreadyout   <= 1'b1;
      ahb_hresp       <= 1'b0;
    end else begin
      bus_state       <= bus_state_next;
      request_pending <= request_pending_next;
      ahb_hreadyout   <= (bus_state_next == BUS_IDLE) | (bus_state_next == BUS_DONE) | (bus_state_next == BUS_ERROR_SECOND);
      ahb_hresp       <= (bus_state_next == BUS_ERROR_FIRST) | (bus_state_next == BUS_ERROR_SECOND);
    end
  end

  // --------------------------------------------------------------------------
  // Request hold registers
  // --------------------------------------------------------------------------

  // No reset: the core side may still be copying them when the fabric reset
  // arrives, and nothing loads them until a transfer is accepted
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst_n && accepting && address_phase) begin
      hold_address <= ahb_haddr;
      hold_write   <= ahb_hwrite;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst_n && bus_state == BUS_CAPTURE) begin
      hold_wdata <= ahb_hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and interrupt
  // --------------------------------------------------------------------------

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= '0;
    end else if (bus_state == BUS_WAIT && acknowledge_seen) begin
      ahb_hrdata <= response_rdata_held;
    end
  end

  // The interrupt synchronizer has no reset, so after power-up its output is
  // trusted only from the second cycle after the fabric reset ends
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_hold <= 2'b00;
      irq      <= 1'b0;
    end else begin
      irq_hold <= {irq_hold[0], 1'b1};
      irq      <= irq_seen & irq_hold[1];
    end
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  typedef enum logic [1:0] {
    LINK_WAIT_LOW,
    LINK_IDLE,
    LINK_PENDING,
    LINK_ACKNOWLEDGE
  } link_state_t;

  link_state_t link_state;
  logic        request_seen;
  logic        orphaned;
  logic        link_issue;
  logic        link_finish;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (core_clk),
    .data_in  (request_pending),
    .data_out (request_seen)
  );

  // --------------------------------------------------------------------------
  // Handshake state machine
  // --------------------------------------------------------------------------

  // A request that falls while its access is pending was withdrawn by a
  // fabric reset. The access still finishes, but without an acknowledge, so
  // the next request gets its own answer. After a core reset a request is
  // served only once it has been seen low.
  assign link_issue  = (link_state == LINK_IDLE) & request_seen;
  assign link_finish = (link_state == LINK_PENDING) & response_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_state    <= LINK_WAIT_LOW;
      orphaned      <= 1'b0;
      acknowledge   <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= link_issue;

      case (link_state)
        LINK_WAIT_LOW: begin
          if (!request_seen) begin
            link_state <= LINK_IDLE;
          end
        end

        LINK_IDLE: begin
          orphaned <= 1'b0;
          if (request_seen) begin
            link_state <= LINK_PENDING;
          end
        end

        LINK_PENDING: begin
          if (!request_seen) begin
            orphaned <= 1'b1;
          end
          if (response_valid) begin
            if (orphaned || !request_seen) begin
              link_state <= LINK_IDLE;
            end else begin
              link_state  <= LINK_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end

        default: begin
          if (!request_seen) begin
            link_state  <= LINK_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Request and response registers
  // --------------------------------------------------------------------------

  // The request is copied when it is seen, so a fabric reset cannot change
  // it under a pending access. The response stays still while the
  // acknowledge is up, and the fabric side samples it only then.
  always_ff @(posedge core_clk) begin
    if (link_issue) begin
      request_address <= hold_address;
      request_write   <= hold_write;
      request_wdata   <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (link_finish) begin
      response_rdata_held <= response_rdata;
      response_error_held <= response_error;
    end
  end

endmodule
