// ============================================================================
// scan_shift_tb.sv
// Shifts a pattern through every scan chain
// ============================================================================

module scan_shift_tb;

  import scan_chains::*;

  // --------------------------------------------------------------------------
  // Shift clock, 100 MHz on both clock ports
  // --------------------------------------------------------------------------

  logic clock = 1'b0;

  always #5 clock = !clock;

  // --------------------------------------------------------------------------
  // Netlist in shift mode
  // --------------------------------------------------------------------------

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_engine u_dut (
    .core_clk        (clock),
    .core_rst_n      (1'b0),
    .fabric_clk      (clock),
    .fabric_rst_n    (1'b0),
    .rx_tvalid       (1'b0),
    .rx_tdata        ('0),
    .rx_tkeep        ('0),
    .rx_tlast        (1'b0),
    .rx_tuser        ('0),
    .tx_tready       (1'b0),
    .host_in_tvalid  (1'b0),
    .host_in_tdata   ('0),
    .host_in_tkeep   ('0),
    .host_in_tlast   (1'b0),
    .host_in_tuser   ('0),
    .host_out_tready (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       ('0),
    .ahb_hburst      ('0),
    .ahb_hprot       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Bit b of a pattern enters on the rising edge after falling edge b and
  // reaches scan_out after LENGTH edges, so falling edge b + LENGTH sees it
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int                      seen    [CHAINS];
  int                      unknown [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom(), $urandom()};
      seen[chain]    = 0;
      unknown[chain] = 0;
    end

    for (int cycle = 0; cycle < LONGEST + PATTERN_BITS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - LENGTH[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] == (pattern[chain][position] ^ INVERTS[chain])) begin
            seen[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d of %0d bits after %0d shifts, %0d unknown",
               chain, seen[chain], PATTERN_BITS, LENGTH[chain], unknown[chain]);
    end
    $finish;
  end

endmodule
