// ============================================================================
// rank_map.sv
// Rank-to-destination-header map, two 256x64 macros
// ============================================================================

module rank_map
  import scan_pkg::*;
(
  input  logic                 clk,
  input  logic                 read,
  input  logic                 write,
  input  logic [RANK_BITS-1:0] index,
  input  logic [MAP_BITS-1:0]  write_data,
  output logic [MAP_BITS-1:0]  read_data
);

  // --------------------------------------------------------------------------
  // Macro select
  // --------------------------------------------------------------------------

  logic                 access;
  logic                 enable_low;
  logic                 enable_high;
  logic                 read_high;
  logic [MAP_BITS-1:0]  read_data_low;
  logic [MAP_BITS-1:0]  read_data_high;

  assign access      = read | write;
  assign enable_low  = access & ~index[8];
  assign enable_high = access & index[8];

  // Read data select, valid in the cycle after the read
  always_ff @(posedge clk) begin
    if (read) begin
      read_high <= index[8];
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  sram_256x64 u_map0 (
    .clk        (clk),
    .enable     (enable_low),
    .write      (write),
    .address    (index[7:0]),
    .write_data (write_data),
    .read_data  (read_data_low)
  );

  sram_256x64 u_map1 (
    .clk        (clk),
    .enable     (enable_high),
    .write      (write),
    .address    (index[7:0]),
    .write_data (write_data),
    .read_data  (read_data_high)
  );

  assign read_data = read_high ? read_data_high : read_data_low;

endmodule
