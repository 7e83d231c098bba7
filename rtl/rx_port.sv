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

  stream_beat_t pin_beat;

  // Beat fields
  assign pin_beat.data      = rx_tdata;
  assign pin_beat.last      = rx_tlast;
  assign pin_beat.keep_full = &rx_tkeep;
  assign pin_beat.error     = rx_tuser[0];

  // Both skid registers load straight from the pins, so they are the pin
  // registers of this stream.
  skid_buffer #(
    .WIDTH ($bits(stream_beat_t))
  ) u_skid_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_next_n  (rst_next_n),
    .test_enable (test_enable),
    .in_valid    (rx_tvalid),
    .in_ready    (rx_tready),
    .in_data     (pin_beat),
    .out_valid   (beat_valid),
    .out_ready   (beat_ready),
    .out_data    (beat)
  );

endmodule
