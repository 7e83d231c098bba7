// ============================================================================
// work_queue.sv
// Internal work queue of the schedule unit
// ============================================================================

module work_queue
  import scan_pkg::*;
#(
  parameter int ITEM_BITS = 18,
  parameter int DEPTH     = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     push,
  input  logic [ITEM_BITS-1:0]     push_item,
  input  logic [COMMUNICATORS-1:0] active,

  output logic                     head_valid,
  input  logic                     head_take,
  output logic [ITEM_BITS-1:0]     head_item,
  output logic                     head_cancelled,

  input  logic [1:0]               reserved,
  output logic                     full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [ITEM_BITS-1:0]    items [DEPTH];
  logic [DEPTH-1:0]        cancelled;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    pop;
  logic [POINTER_BITS:0]   committed;

  assign head_valid     = (count != '0);
  assign head_item      = items[read_pointer];
  assign head_cancelled = cancelled[read_pointer];
  assign pop            = head_valid & head_take;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        items[i] <= '0;
      end
    end else if (push) begin
      items[write_pointer] <= push_item;
    end
  end

  // Work of a stopped communicator is discarded. It still passes the
  // arbiter, as an item that expands to nothing, so the count stays simple.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancelled <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (write_pointer == POINTER_BITS'(i))) begin
          cancelled[i] <= 1'b0;
        end else if (!active[items[i][9:4]]) begin
          cancelled[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Hold of external frames
  // --------------------------------------------------------------------------

  // Every frame pushes at most one item when it leaves PC. Frames between
  // the arbiter and PC hold a reservation. The flag is one cycle late, so it
  // rises one entry early to leave room for one more frame.
  assign committed = count + (POINTER_BITS+1)'(reserved);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else begin
      full <= (committed >= (POINTER_BITS+1)'(DEPTH - 1));
    end
  end

endmodule
