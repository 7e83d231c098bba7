// ============================================================================
// output_fifo.sv
// Output FIFO with issue credits
// ============================================================================

module output_fifo #(
  parameter int WIDTH = 258,
  parameter int DEPTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] out_data,
  output logic             empty,

  input  logic             take,
  input  logic             discard,
  output logic             credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int GROUP_BITS   = 32;
  localparam int GROUPS       = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // The pointers count beats and wrap above the depth, so their difference
  // is the fill level. The slot indexes wrap at the depth, which need not be
  // a power of two.
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic [POINTER_BITS:0]   write_pointer_next;
  logic [POINTER_BITS:0]   read_pointer_next;
  logic [POINTER_BITS-1:0] write_slot;
  logic [POINTER_BITS-1:0] read_slot;
  logic [POINTER_BITS-1:0] read_slot_next;
  logic                    empty_next;

  assign write_pointer_next = write_pointer + (POINTER_BITS+1)'(push);
  assign read_pointer_next  = read_pointer + (POINTER_BITS+1)'(pop);
  assign empty_next         = write_pointer_next == read_pointer_next;

  always_comb begin
    read_slot_next = read_slot;
    if (pop) begin
      read_slot_next = (read_slot == POINTER_BITS'(DEPTH - 1)) ? '0 : read_slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      write_slot    <= '0;
      read_slot     <= '0;
      empty         <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
      read_slot     <= read_slot_next;
      empty         <= empty_next;
      if (push) begin
        write_slot <= (write_slot == POINTER_BITS'(DEPTH - 1)) ? '0 : write_slot + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_enable = (push & (write_slot == POINTER_BITS'(i))) | ~rst_n;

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

  // The output is the head entry, or the word being pushed while the FIFO
  // is empty, for a beat that goes straight to the port register. Each group
  // of 32 bits reads with copies of its own of the slot and the empty flag,
  // because one copy of each drove the whole word through long buffer chains.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW  = group * GROUP_BITS;
    localparam int BITS = (LOW + GROUP_BITS <= WIDTH) ? GROUP_BITS : WIDTH - LOW;

    logic                    group_empty;
    logic [POINTER_BITS-1:0] group_slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_empty <= 1'b1;
        group_slot  <= '0;
      end else begin
        group_empty <= empty_next;
        group_slot  <= read_slot_next;
      end
    end

    assign out_data[LOW +: BITS] = group_empty ? push_data[LOW +: BITS] : storage[group_slot][LOW +: BITS];
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // An entry is reserved from the issue that takes its credit until it pops,
  // or until the beat reaches this FIFO and needs no entry (it went straight
  // to the output register, or no crosspoint passed it)
  logic [COUNT_BITS-1:0] reserved;

  // Take comes late from the issue decision and pop and discard from the
  // output's ready, so every count they can lead to is worked out from the
  // register beforehand and they only pick one
  logic [COUNT_BITS-1:0] reserved_up;
  logic [COUNT_BITS-1:0] reserved_down;
  logic [COUNT_BITS-1:0] reserved_down_two;
  logic [1:0]            released;
  logic [COUNT_BITS-1:0] reserved_next;
  logic                  credit_next;

  assign reserved_up       = reserved + COUNT_BITS'(1);
  assign reserved_down     = reserved - COUNT_BITS'(1);
  assign reserved_down_two = reserved - COUNT_BITS'(2);
  assign released          = 2'(pop) + 2'(discard);

  always_comb begin
    unique case ({take, released})
      3'b100: begin
        reserved_next = reserved_up;
        credit_next   = reserved_up < COUNT_BITS'(DEPTH);
      end
      3'b001, 3'b110: begin
        reserved_next = reserved_down;
        credit_next   = reserved_down < COUNT_BITS'(DEPTH);
      end
      3'b010: begin
        reserved_next = reserved_down_two;
        credit_next   = reserved_down_two < COUNT_BITS'(DEPTH);
      end
      default: begin
        reserved_next = reserved;
        credit_next   = reserved < COUNT_BITS'(DEPTH);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      credit   <= 1'b0;
    end else begin
      reserved <= reserved_next;
      credit   <= credit_next;
    end
  end

endmodule
