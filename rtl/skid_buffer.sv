// ============================================================================
// skid_buffer.sv
// Two-entry stream buffer with registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_next_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             main_open;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;
  logic             skid_next;
  logic             ready;

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  // Ready is a flop holding the next state of the skid flag and of the
  // reset, so the input side sees neither the reset tree nor any logic. It is
  // low in every cycle in which the logic behind it is in reset.
  assign in_ready  = ready;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  assign in_take   = in_valid & in_ready;
  assign main_open = !main_valid | out_ready;
  assign main_load = main_open & (skid_valid | in_take);
  assign skid_load = !main_open & in_take;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  always_comb begin
    skid_next = skid_valid;
    if (main_open) begin
      skid_next = 1'b0;
    end else if (in_take) begin
      skid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_open) begin
        main_valid <= skid_valid | in_take;
      end
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    ready <= rst_next_n & (!skid_next | !rst_n);
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  // The data registers have no reset term. The open gate loads them during
  // reset, and they are read only behind the valid flags.
  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_data <= skid_data;
    end else begin
      main_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
