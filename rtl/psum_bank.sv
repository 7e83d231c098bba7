// ============================================================================
// psum_bank.sv
// Access control and write buffer of one partial-sum bank
// ============================================================================

module psum_bank
  import scan_pkg::*;
#(
  parameter int WIDTH = BEAT_BITS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Issue-stage read
  input  logic                 read,
  input  logic [ROW_BITS-1:0]  read_row,

  // Write-back
  input  logic                 write,
  input  logic [ROW_BITS-1:0]  write_row,
  input  logic [WIDTH-1:0]     write_data,

  // Bypass lookups of read ports 0 and 1
  input  logic [ROW_BITS-1:0]  lookup0_row,
  input  logic [ROW_BITS-1:0]  lookup1_row,
  output logic                 lookup0_hit,
  output logic                 lookup0_position,
  output logic                 lookup1_hit,
  output logic                 lookup1_position,
  output logic                 full,
  output logic [WIDTH-1:0]     entry0_data,
  output logic [WIDTH-1:0]     entry1_data,

  // Macro pair, or one macro of the pair
  output logic                 ram_enable,
  output logic                 ram_write,
  output logic [ROW_BITS-1:0]  ram_address,
  output logic [WIDTH-1:0]     ram_write_data
);

  // --------------------------------------------------------------------------
  // Buffer state
  // --------------------------------------------------------------------------

  logic [1:0]          valid;
  logic                older;
  logic [ROW_BITS-1:0] entry0_row;
  logic [ROW_BITS-1:0] entry1_row;

  logic occupied;

  assign occupied = valid[0] | valid[1];
  assign full     = valid[0] & valid[1];

  // --------------------------------------------------------------------------
  // Access of this cycle
  // --------------------------------------------------------------------------

  // A read owns the macro. Otherwise the oldest buffered write drains, and a
  // write-back goes straight to the macro only when nothing is buffered, to
  // keep writes to one row in order.
  logic drain;
  logic insert;
  logic insert_position;

  assign drain           = !read & occupied;
  assign insert          = write & (read | occupied);
  assign insert_position = valid[!older] ? older : !older;

  assign ram_enable     = read | occupied | write;
  assign ram_write      = !read & (occupied | write);
  assign ram_address    = read ? read_row : (occupied ? (older ? entry1_row : entry0_row) : write_row);
  assign ram_write_data = occupied ? (older ? entry1_data : entry0_data) : write_data;

  // --------------------------------------------------------------------------
  // Buffer update
  // --------------------------------------------------------------------------

  logic [1:0] valid_kept;

  assign valid_kept = drain ? (older ? 2'b01 : 2'b10) & valid : valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 2'b00;
      older <= 1'b0;
    end else if (insert) begin
      valid <= valid_kept | (insert_position ? 2'b10 : 2'b01);
      older <= valid_kept[!insert_position] ? !insert_position : insert_position;
    end else begin
      valid <= valid_kept;
      older <= drain ? !older : older;
    end
  end

  logic clk_entry0;
  logic clk_entry1;

  clock_gate u_gate_entry0 (
    .clk         (clk),
    .enable      ((insert & !insert_position) | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_entry0)
  );

  clock_gate u_gate_entry1 (
    .clk         (clk),
    .enable      ((insert & insert_position) | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_entry1)
  );

  always_ff @(posedge clk_entry0) begin
    entry0_row  <= write_row;
    entry0_data <= write_data;
  end

  always_ff @(posedge clk_entry1) begin
    entry1_row  <= write_row;
    entry1_data <= write_data;
  end

  // --------------------------------------------------------------------------
  // Bypass lookup
  // --------------------------------------------------------------------------

  // The write-back entering the buffer this cycle is newer than a buffered
  // entry. A read never meets a full buffer, since issue waits for it, so at
  // most one buffered entry can match. The lookup is used only when the
  // port's read issues, which keeps the bank from draining this cycle.
  logic [1:0] match0;
  logic [1:0] match1;
  logic       incoming0;
  logic       incoming1;

  assign match0[0] = valid[0] && (entry0_row == lookup0_row);
  assign match0[1] = valid[1] && (entry1_row == lookup0_row);
  assign match1[0] = valid[0] && (entry0_row == lookup1_row);
  assign match1[1] = valid[1] && (entry1_row == lookup1_row);
  assign incoming0 = write && (write_row == lookup0_row);
  assign incoming1 = write && (write_row == lookup1_row);

  assign lookup0_hit      = incoming0 | (|match0);
  assign lookup1_hit      = incoming1 | (|match1);
  assign lookup0_position = incoming0 ? insert_position : match0[1];
  assign lookup1_position = incoming1 ? insert_position : match1[1];

endmodule
