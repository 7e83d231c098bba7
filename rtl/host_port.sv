// ============================================================================
// host_port.sv
// Host-contribution stream pin registers and skid buffer
// ============================================================================

module host_port
  import scan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_next_n,
  input  logic         test_enable,

  input  logic         host_in_tvalid,
  output logic         host_in_tready,
  input  logic [255:0] host_in_tdata,
  input  logic [31:0]  host_in_tkeep,
  input  logic         host_in_tlast,
  input  logic [0:0]   host_in_tuser,

  output logic         beat_valid,
  input  logic         beat_ready,
  output stream_beat_t beat
);

  stream_beat_t pin_beat;

  // Beat fields
  assign pin_beat.data      = host_in_tdata;
  assign pin_beat.last      = host_in_tlast;
  assign pin_beat.keep_full = &host_in_tkeep;
  assign pin_beat.error     = host_in_tuser[0];

  // Both skid registers load straight from the pins, so they are the pin
  // registers of this stream.
  skid_buffer #(
    .WIDTH ($bits(stream_beat_t))
  ) u_skid_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_next_n  (rst_next_n),
    .test_enable (test_enable),
    .in_valid    (host_in_tvalid),
    .in_ready    (host_in_tready),
    .in_data     (pin_beat),
    .out_valid   (beat_valid),
    .out_ready   (beat_ready),
    .out_data    (beat)
  );

endmodule
