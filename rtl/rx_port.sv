// ============================================================================
// rx_port.sv
// Receive stream pin registers and skid buffer
// ============================================================================

module rx_port
  import scan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_next_n,
  input  logic         test_enable,

  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [0:0]   rx_tuser,

  output logic         beat_valid,
  input  logic         beat_ready,
  output stream_beat_t beat
);

  localparam int PIN_BITS = BEAT_BITS + 32 + 2;

  logic [PIN_BITS-1:0] pin_word;
  logic [PIN_BITS-1:0] held_word;
  logic [31:0]         held_keep;

  // Both skid registers load straight from the pins, so they are the pin
  // registers of this stream. They keep tkeep as it came and the all-ones
  // check follows them, because a 32-input AND ahead of the registers left
  // no room between the scan shift hold and the functional setup of tkeep.
  assign pin_word = {rx_tdata, rx_tkeep, rx_tlast, rx_tuser[0]};

  skid_buffer #(
    .WIDTH (PIN_BITS)
  ) u_skid_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_next_n  (rst_next_n),
    .test_enable (test_enable),
    .in_valid    (rx_tvalid),
    .in_ready    (rx_tready),
    .in_data     (pin_word),
    .out_valid   (beat_valid),
    .out_ready   (beat_ready),
    .out_data    (held_word)
  );

  // Beat fields
  assign {beat.data, held_keep, beat.last, beat.error} = held_word;
  assign beat.keep_full = &held_keep;

endmodule
