// ============================================================================
// psum_store.sv
// Partial-sum banks, issue stage and operand registers
// ============================================================================

module psum_store
  import scan_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Issue slot from the schedule unit
  input  logic                 slot_valid,
  output logic                 slot_ready,
  input  issue_slot_t          slot,

  // Output credits
  input  logic                 tx_credit,
  input  logic                 host_credit,
  output logic                 tx_take,
  output logic                 host_take,

  // Operands to the lanes, registered at the end of RD
  output logic                 lane_valid,
  output lane_control_t        lane_control,
  output logic [BEAT_BITS-1:0] operand_a,
  output logic [BEAT_BITS-1:0] operand_b,
  output logic [BEAT_BITS-1:0] operand_x,

  // Lane results in the WB cycle
  input  logic                 result_valid,
  input  logic [BEAT_BITS-1:0] result_inclusive,
  output logic                 writeback_valid,
  output send_tag_t            writeback_tag
);

  // Bank of an entry. The low two bits are the slot offset and bits 3:2 the
  // low bits of the beat address, so the reads of one beat fall in different
  // banks and consecutive beats rotate through the banks.
  function automatic logic [1:0] bank_of(input logic [3:0] entry_low);
    return entry_low[1:0] + entry_low[3:2];
  endfunction

  // --------------------------------------------------------------------------
  // Writes in flight
  // --------------------------------------------------------------------------

  // A write issued d cycles before the slot in AR sits in RD (d = 1),
  // EX1 (2), EX2 (3), EX3 (4) or WB (5)
  logic                  rd_write;
  logic                  ex1_write;
  logic                  ex2_write;
  logic                  ex3_write;
  logic                  wb_write;
  logic [ENTRY_BITS-1:0] rd_entry;
  logic [ENTRY_BITS-1:0] ex1_entry;
  logic [ENTRY_BITS-1:0] ex2_entry;
  logic [ENTRY_BITS-1:0] ex3_entry;
  logic [ENTRY_BITS-1:0] wb_entry;
  logic                  rd_float_combine;
  logic                  ex1_float_combine;

  // --------------------------------------------------------------------------
  // AR: hazards and forwarding
  // --------------------------------------------------------------------------

  logic [4:1] port0_match;
  logic [4:1] port1_match;

  assign port0_match[1] = rd_write  && (rd_entry  == slot.read0_entry);
  assign port0_match[2] = ex1_write && (ex1_entry == slot.read0_entry);
  assign port0_match[3] = ex2_write && (ex2_entry == slot.read0_entry);
  assign port0_match[4] = ex3_write && (ex3_entry == slot.read0_entry);
  assign port1_match[1] = rd_write  && (rd_entry  == slot.read1_entry);
  assign port1_match[2] = ex1_write && (ex1_entry == slot.read1_entry);
  assign port1_match[3] = ex2_write && (ex2_entry == slot.read1_entry);
  assign port1_match[4] = ex3_write && (ex3_entry == slot.read1_entry);

  // Operand B takes the nearest producer. A reader one cycle behind its
  // producer waits, and so does one two cycles behind a float combine, whose
  // result appears only after EX3.
  logic [2:0] forward_b;

  always_comb begin
    if (!slot.read1) begin
      forward_b = FORWARD_NONE;
    end else if (port1_match[2]) begin
      forward_b = FORWARD_EX2;
    end else if (port1_match[3]) begin
      forward_b = FORWARD_EX3;
    end else if (port1_match[4]) begin
      forward_b = FORWARD_WB;
    end else begin
      forward_b = FORWARD_NONE;
    end
  end

  // Header and map slots carry their beat through the lanes unchanged
  logic [1:0] func;
  logic       float_combine;

  assign func          = (slot.header | slot.config_access) ? FUNC_PASS_A : slot.func;
  assign float_combine = (func == FUNC_COMBINE) && (slot.dtype != DTYPE_INT32);

  logic [1:0] port0_bank;
  logic [1:0] port1_bank;
  logic [3:0] bank_full;

  assign port0_bank = bank_of(slot.read0_entry[3:0]);
  assign port1_bank = bank_of(slot.read1_entry[3:0]);

  logic wait_port0;
  logic wait_port1;
  logic wait_buffer;
  logic wait_credit;

  assign wait_port0  = slot.read0 & (|port0_match);
  assign wait_port1  = slot.read1 & (port1_match[1] | (port1_match[2] & ex1_float_combine));
  assign wait_buffer = (slot.read0 & bank_full[port0_bank]) | (slot.read1 & bank_full[port1_bank]);
  assign wait_credit = (slot.to_tx & !tx_credit) | (slot.to_host & !host_credit);

  logic issue;

  assign slot_ready = rst_n & !(wait_port0 | wait_port1 | wait_buffer | wait_credit);
  assign issue      = slot_valid & slot_ready;
  assign tx_take    = issue & slot.to_tx;
  assign host_take  = issue & slot.to_host;

  // --------------------------------------------------------------------------
  // AR: bank accesses
  // --------------------------------------------------------------------------

  // A forwarded operand B needs no bank read, which leaves the bank free to
  // drain its write buffer
  logic       port0_read;
  logic       port1_read;
  logic [3:0] bank_read;
  logic [3:0] bank_write;

  logic [ROW_BITS-1:0]  bank_read_row [BANKS];
  logic [3:0]           bank_hit0;
  logic [3:0]           bank_hit1;
  logic [3:0]           bank_position0;
  logic [3:0]           bank_position1;
  logic [BEAT_BITS-1:0] bank_entry0_data [BANKS];
  logic [BEAT_BITS-1:0] bank_entry1_data [BANKS];
  logic [BEAT_BITS-1:0] bank_read_data [BANKS];
  logic [3:0]           ram_enable;
  logic [3:0]           ram_write;
  logic [ROW_BITS-1:0]  ram_address [BANKS];
  logic [BEAT_BITS-1:0] ram_write_data [BANKS];

  assign port0_read = issue & slot.read0;
  assign port1_read = issue & slot.read1 & (forward_b == FORWARD_NONE);

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    assign bank_read[bank]     = (port0_read && (port0_bank == bank)) || (port1_read && (port1_bank == bank));
    assign bank_write[bank]    = wb_write && (bank_of(wb_entry[3:0]) == bank);
    assign bank_read_row[bank] = (port0_read && (port0_bank == bank)) ? slot.read0_entry[ENTRY_BITS-1:2] :
                                                                        slot.read1_entry[ENTRY_BITS-1:2];

    psum_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .read             (bank_read[bank]),
      .read_row         (bank_read_row[bank]),
      .write            (bank_write[bank]),
      .write_row        (wb_entry[ENTRY_BITS-1:2]),
      .write_data       (result_inclusive),
      .lookup0_row      (slot.read0_entry[ENTRY_BITS-1:2]),
      .lookup1_row      (slot.read1_entry[ENTRY_BITS-1:2]),
      .lookup0_hit      (bank_hit0[bank]),
      .lookup0_position (bank_position0[bank]),
      .lookup1_hit      (bank_hit1[bank]),
      .lookup1_position (bank_position1[bank]),
      .full             (bank_full[bank]),
      .entry0_data      (bank_entry0_data[bank]),
      .entry1_data      (bank_entry1_data[bank]),
      .ram_enable       (ram_enable[bank]),
      .ram_write        (ram_write[bank]),
      .ram_address      (ram_address[bank]),
      .ram_write_data   (ram_write_data[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  sram_256x128 u_bank0_lo (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0][127:0]),
    .read_data  (bank_read_data[0][127:0])
  );

  sram_256x128 u_bank0_hi (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0][255:128]),
    .read_data  (bank_read_data[0][255:128])
  );

  sram_256x128 u_bank1_lo (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1][127:0]),
    .read_data  (bank_read_data[1][127:0])
  );

  sram_256x128 u_bank1_hi (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1][255:128]),
    .read_data  (bank_read_data[1][255:128])
  );

  sram_256x128 u_bank2_lo (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data[2][127:0]),
    .read_data  (bank_read_data[2][127:0])
  );

  sram_256x128 u_bank2_hi (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data[2][255:128]),
    .read_data  (bank_read_data[2][255:128])
  );

  sram_256x128 u_bank3_lo (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data[3][127:0]),
    .read_data  (bank_read_data[3][127:0])
  );

  sram_256x128 u_bank3_hi (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data[3][255:128]),
    .read_data  (bank_read_data[3][255:128])
  );

  // --------------------------------------------------------------------------
  // AR to RD registers
  // --------------------------------------------------------------------------

  logic          rd_valid;
  lane_control_t rd_control;
  logic          rd_a_from_bank;
  logic [1:0]    rd_port0_bank;
  logic [1:0]    rd_port1_bank;
  logic          rd_port0_buffered;
  logic          rd_port1_buffered;
  logic          rd_port0_position;
  logic          rd_port1_position;
  send_tag_t     rd_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_write <= 1'b0;
    end else begin
      rd_valid <= issue;
      rd_write <= issue & slot.write;
    end
  end

  always_ff @(posedge clk) begin
    rd_control.dtype       <= slot.dtype;
    rd_control.op          <= slot.op;
    rd_control.func        <= func;
    rd_control.host_select <= slot.host_select;
    rd_control.forward_b   <= forward_b;
    rd_a_from_bank         <= slot.a_from_bank;
    rd_port0_bank          <= port0_bank;
    rd_port1_bank          <= port1_bank;
    rd_port0_buffered      <= bank_hit0[port0_bank];
    rd_port1_buffered      <= bank_hit1[port1_bank];
    rd_port0_position      <= bank_position0[port0_bank];
    rd_port1_position      <= bank_position1[port1_bank];
    rd_entry               <= slot.write_entry;
    rd_float_combine       <= float_combine;
    rd_tag.header          <= slot.header;
    rd_tag.last            <= slot.last;
    rd_tag.error_mark      <= slot.error_mark;
    rd_tag.config_access   <= slot.config_access;
    rd_tag.to_tx           <= slot.to_tx;
    rd_tag.to_host         <= slot.to_host;
    rd_tag.map_read        <= slot.map_read;
    rd_tag.map_write       <= slot.map_write;
    rd_tag.map_index       <= slot.map_index;
  end

  logic                 clk_stream;
  logic [BEAT_BITS-1:0] rd_stream;

  clock_gate u_gate_stream (
    .clk         (clk),
    .enable      (issue | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_stream)
  );

  always_ff @(posedge clk_stream) begin
    rd_stream <= slot.data;
  end

  // --------------------------------------------------------------------------
  // RD: bank mux and write-buffer bypass
  // --------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] port0_data;
  logic [BEAT_BITS-1:0] port1_data;

  always_comb begin
    if (rd_port0_buffered) begin
      port0_data = rd_port0_position ? bank_entry1_data[rd_port0_bank] : bank_entry0_data[rd_port0_bank];
    end else begin
      port0_data = bank_read_data[rd_port0_bank];
    end
    if (rd_port1_buffered) begin
      port1_data = rd_port1_position ? bank_entry1_data[rd_port1_bank] : bank_entry0_data[rd_port1_bank];
    end else begin
      port1_data = bank_read_data[rd_port1_bank];
    end
  end

  // --------------------------------------------------------------------------
  // RD to EX1 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_control <= rd_control;
  end

  logic clk_operand_a;
  logic clk_operand_b;
  logic clk_operand_x;

  clock_gate u_gate_operand_a (
    .clk         (clk),
    .enable      (rd_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_operand_a)
  );

  clock_gate u_gate_operand_b (
    .clk         (clk),
    .enable      (rd_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_operand_b)
  );

  clock_gate u_gate_operand_x (
    .clk         (clk),
    .enable      (rd_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_operand_x)
  );

  always_ff @(posedge clk_operand_a) begin
    operand_a <= rd_a_from_bank ? port0_data : rd_stream;
  end

  always_ff @(posedge clk_operand_b) begin
    operand_b <= port1_data;
  end

  always_ff @(posedge clk_operand_x) begin
    operand_x <= port0_data;
  end

  // --------------------------------------------------------------------------
  // Descriptor pipeline to WB
  // --------------------------------------------------------------------------

  send_tag_t ex1_tag;
  send_tag_t ex2_tag;
  send_tag_t ex3_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex1_write <= 1'b0;
      ex2_write <= 1'b0;
      ex3_write <= 1'b0;
      wb_write  <= 1'b0;
    end else begin
      ex1_write <= rd_write;
      ex2_write <= ex1_write;
      ex3_write <= ex2_write;
      wb_write  <= ex3_write;
    end
  end

  always_ff @(posedge clk) begin
    ex1_entry         <= rd_entry;
    ex2_entry         <= ex1_entry;
    ex3_entry         <= ex2_entry;
    wb_entry          <= ex3_entry;
    ex1_float_combine <= rd_float_combine;
    ex1_tag           <= rd_tag;
    ex2_tag           <= ex1_tag;
    ex3_tag           <= ex2_tag;
    writeback_tag     <= ex3_tag;
  end

  assign writeback_valid = result_valid;

endmodule
