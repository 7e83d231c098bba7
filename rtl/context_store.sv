// ============================================================================
// context_store.sv
// Communicator context memory with one shared port
// ============================================================================

module context_store
  import scan_pkg::*;
(
  input  logic                    clk,

  input  logic                    read,
  input  logic [COMM_BITS-1:0]    read_index,
  output logic                    read_blocked,
  output logic [CONTEXT_BITS-1:0] read_data,

  input  logic                    write,
  input  logic [COMM_BITS-1:0]    write_index,
  input  logic [CONTEXT_BITS-1:0] write_data
);

  // One port, write-back first
  assign read_blocked = write;

  sram_64x256 u_sram (
    .clk        (clk),
    .enable     (read | write),
    .write      (write),
    .address    (write ? write_index : read_index),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
