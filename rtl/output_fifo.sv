// ============================================================================
// output_fifo.sv
// Output FIFO with issue credits
// ============================================================================

module output_fifo #(
  parameter int WIDTH = 258,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,

  input  logic             take,
  input  logic             discard,
  output logic             credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // One wrap bit above the index tells full from empty
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign empty = (write_pointer == read_pointer);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable = (push & (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i))) | ~rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[i] = entry_data;
  end

  assign head_data = storage[read_pointer[POINTER_BITS-1:0]];

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // An entry is reserved from the issue that takes its credit until it pops,
  // or until the beat reaches this FIFO and needs no entry (it went straight
  // to the output register, or no crosspoint passed it)
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_next;
  logic [COUNT_BITS-1:0] released;

  assign released      = COUNT_BITS'(pop) + COUNT_BITS'(discard);
  assign reserved_next = reserved + COUNT_BITS'(take) - released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      credit   <= 1'b0;
    end else begin
      reserved <= reserved_next;
      credit   <= (reserved_next < COUNT_BITS'(DEPTH));
    end
  end

endmodule
