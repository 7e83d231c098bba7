// ============================================================================
// psum_store.sv
// Partial-sum banks, issue stage and operand registers
// ============================================================================

module psum_store
  import scan_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // Issue slot from the schedule unit
  input  logic                       slot_valid,
  output logic                       slot_ready,
  input  issue_slot_t                slot,

  // Output credits
  input  logic                       tx_credit,
  input  logic                       host_credit,
  output logic                       tx_take,
  output logic                       host_take,

  // Operands to the lanes, registered at the end of RD
  output logic                       lane_valid,
  output lane_control_t [LANES-1:0]  lane_control,
  output logic [WORD_BITS*LANES-1:0] operand_a,
  output logic [WORD_BITS*LANES-1:0] operand_b,
  output logic [WORD_BITS*LANES-1:0] operand_x,

  // Lane results in the WB cycle
  input  logic                       result_valid,
  input  logic [WORD_BITS*LANES-1:0] result_inclusive,
  output logic                       writeback_valid,
  output send_tag_t                  writeback_tag,
  output logic                       writeback_phase
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // With 4 lanes a payload slot issues as two halves in turn: phase 0 carries
  // words 0 to 3 and uses the low macro of each bank, phase 1 words 4 to 7
  // and the high macros. Each macro is then a bank of its own (a unit), and
  // the phase is the top bit of every address in flight. Header and map
  // slots use words 0 to 2 only and issue as phase 0 alone.
  localparam int DATA_BITS    = WORD_BITS * LANES;
  localparam int PHASES       = BEAT_BITS / DATA_BITS;
  localparam int UNITS        = BANKS * PHASES;
  localparam int UNIT_BITS    = $clog2(UNITS);
  localparam int ADDRESS_BITS = ENTRY_BITS + PHASES - 1;
  localparam int MACRO_BITS   = BEAT_BITS / 2;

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
  logic                    rd_write;
  logic                    ex1_write;
  logic                    ex2_write;
  logic                    ex3_write;
  logic                    wb_write;
  logic [ADDRESS_BITS-1:0] rd_address;
  logic [ADDRESS_BITS-1:0] ex1_address;
  logic [ADDRESS_BITS-1:0] ex2_address;
  logic [ADDRESS_BITS-1:0] ex3_address;
  logic [ADDRESS_BITS-1:0] wb_address;
  logic                    rd_float_combine;
  logic                    ex1_float_combine;

  // --------------------------------------------------------------------------
  // AR: phase of the slot
  // --------------------------------------------------------------------------

  logic                    issue;
  logic                    final_half;
  logic [ADDRESS_BITS-1:0] read0_address;
  logic [ADDRESS_BITS-1:0] read1_address;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [UNIT_BITS-1:0]    port0_unit;
  logic [UNIT_BITS-1:0]    port1_unit;
  logic [UNIT_BITS-1:0]    wb_unit;
  logic [DATA_BITS-1:0]    stream_data;

  if (PHASES == 2) begin : gen_halves
    logic phase;
    logic split;

    assign split = !slot.header & !slot.config_access;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else if (issue) begin
        phase <= split & !phase;
      end
    end

    assign final_half      = !split | phase;
    assign read0_address   = {phase, slot.read0_entry};
    assign read1_address   = {phase, slot.read1_entry};
    assign write_address   = {phase, slot.write_entry};
    assign port0_unit      = {phase, bank_of(slot.read0_entry[3:0])};
    assign port1_unit      = {phase, bank_of(slot.read1_entry[3:0])};
    assign wb_unit         = {wb_address[ENTRY_BITS], bank_of(wb_address[3:0])};
    assign stream_data     = phase ? slot.data[BEAT_BITS-1:DATA_BITS] : slot.data[DATA_BITS-1:0];
    assign writeback_phase = wb_address[ENTRY_BITS];
  end else begin : gen_whole
    assign final_half      = 1'b1;
    assign read0_address   = slot.read0_entry;
    assign read1_address   = slot.read1_entry;
    assign write_address   = slot.write_entry;
    assign port0_unit      = bank_of(slot.read0_entry[3:0]);
    assign port1_unit      = bank_of(slot.read1_entry[3:0]);
    assign wb_unit         = bank_of(wb_address[3:0]);
    assign stream_data     = slot.data;
    assign writeback_phase = 1'b0;
  end

  // --------------------------------------------------------------------------
  // AR: hazards and forwarding
  // --------------------------------------------------------------------------

  logic [4:1] port0_match;
  logic [4:1] port1_match;

  assign port0_match[1] = rd_write  && (rd_address  == read0_address);
  assign port0_match[2] = ex1_write && (ex1_address == read0_address);
  assign port0_match[3] = ex2_write && (ex2_address == read0_address);
  assign port0_match[4] = ex3_write && (ex3_address == read0_address);
  assign port1_match[1] = rd_write  && (rd_address  == read1_address);
  assign port1_match[2] = ex1_write && (ex1_address == read1_address);
  assign port1_match[3] = ex2_write && (ex2_address == read1_address);
  assign port1_match[4] = ex3_write && (ex3_address == read1_address);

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

  logic [UNITS-1:0] bank_full;

  logic wait_port0;
  logic wait_port1;
  logic wait_buffer;
  logic wait_credit;

  assign wait_port0  = slot.read0 & (|port0_match);
  assign wait_port1  = slot.read1 & (port1_match[1] | (port1_match[2] & ex1_float_combine));
  assign wait_buffer = (slot.read0 & bank_full[port0_unit]) | (slot.read1 & bank_full[port1_unit]);
  assign wait_credit = (slot.to_tx & !tx_credit) | (slot.to_host & !host_credit);

  // The slot leaves AR with its last half, which also takes the credits
  logic half_ready;

  assign half_ready = rst_n & !(wait_port0 | wait_port1 | wait_buffer | wait_credit);
  assign issue      = slot_valid & half_ready;
  assign slot_ready = half_ready & final_half;
  assign tx_take    = issue & final_half & slot.to_tx;
  assign host_take  = issue & final_half & slot.to_host;

  // --------------------------------------------------------------------------
  // AR: bank accesses
  // --------------------------------------------------------------------------

  // A forwarded operand B needs no bank read, which leaves the bank free to
  // drain its write buffer
  logic             port0_read;
  logic             port1_read;
  logic [UNITS-1:0] bank_read;
  logic [UNITS-1:0] bank_write;

  logic [ROW_BITS-1:0]  bank_read_row [UNITS];
  logic [UNITS-1:0]     bank_hit0;
  logic [UNITS-1:0]     bank_hit1;
  logic [UNITS-1:0]     bank_position0;
  logic [UNITS-1:0]     bank_position1;
  logic [DATA_BITS-1:0] bank_entry0_data [UNITS];
  logic [DATA_BITS-1:0] bank_entry1_data [UNITS];
  logic [DATA_BITS-1:0] bank_read_data [UNITS];
  logic [UNITS-1:0]     ram_enable;
  logic [UNITS-1:0]     ram_write;
  logic [ROW_BITS-1:0]  ram_address [UNITS];
  logic [DATA_BITS-1:0] ram_write_data [UNITS];

  assign port0_read = issue & slot.read0;
  assign port1_read = issue & slot.read1 & (forward_b == FORWARD_NONE);

  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_bank
    assign bank_read[unit]     = (port0_read && (port0_unit == unit)) || (port1_read && (port1_unit == unit));
    assign bank_write[unit]    = wb_write && (wb_unit == unit);
    assign bank_read_row[unit] = (port0_read && (port0_unit == unit)) ? slot.read0_entry[ENTRY_BITS-1:2] :
                                                                        slot.read1_entry[ENTRY_BITS-1:2];

    psum_bank #(
      .WIDTH (DATA_BITS)
    ) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .read             (bank_read[unit]),
      .read_row         (bank_read_row[unit]),
      .write            (bank_write[unit]),
      .write_row        (wb_address[ENTRY_BITS-1:2]),
      .write_data       (result_inclusive),
      .lookup0_row      (slot.read0_entry[ENTRY_BITS-1:2]),
      .lookup1_row      (slot.read1_entry[ENTRY_BITS-1:2]),
      .lookup0_hit      (bank_hit0[unit]),
      .lookup0_position (bank_position0[unit]),
      .lookup1_hit      (bank_hit1[unit]),
      .lookup1_position (bank_position1[unit]),
      .full             (bank_full[unit]),
      .entry0_data      (bank_entry0_data[unit]),
      .entry1_data      (bank_entry1_data[unit]),
      .ram_enable       (ram_enable[unit]),
      .ram_write        (ram_write[unit]),
      .ram_address      (ram_address[unit]),
      .ram_write_data   (ram_write_data[unit])
    );
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Macro m is the low half of bank m, or the high half of bank m - 4. At 8
  // lanes one unit drives both macros of its bank, and at 4 lanes each macro
  // is a unit.
  logic                  macro_enable [2*BANKS];
  logic                  macro_write [2*BANKS];
  logic [ROW_BITS-1:0]   macro_address [2*BANKS];
  logic [MACRO_BITS-1:0] macro_write_data [2*BANKS];
  logic [MACRO_BITS-1:0] macro_read_data [2*BANKS];

  for (genvar macro = 0; macro < 2 * BANKS; macro++) begin : gen_macro_link
    localparam int UNIT  = macro % UNITS;
    localparam int SLICE = macro / UNITS;

    assign macro_enable[macro]     = ram_enable[UNIT];
    assign macro_write[macro]      = ram_write[UNIT];
    assign macro_address[macro]    = ram_address[UNIT];
    assign macro_write_data[macro] = ram_write_data[UNIT][SLICE*MACRO_BITS +: MACRO_BITS];

    assign bank_read_data[UNIT][SLICE*MACRO_BITS +: MACRO_BITS] = macro_read_data[macro];
  end

  sram_256x128 u_bank0_lo (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (macro_read_data[0])
  );

  sram_256x128 u_bank0_hi (
    .clk        (clk),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address[4]),
    .write_data (macro_write_data[4]),
    .read_data  (macro_read_data[4])
  );

  sram_256x128 u_bank1_lo (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (macro_read_data[1])
  );

  sram_256x128 u_bank1_hi (
    .clk        (clk),
    .enable     (macro_enable[5]),
    .write      (macro_write[5]),
    .address    (macro_address[5]),
    .write_data (macro_write_data[5]),
    .read_data  (macro_read_data[5])
  );

  sram_256x128 u_bank2_lo (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_write_data[2]),
    .read_data  (macro_read_data[2])
  );

  sram_256x128 u_bank2_hi (
    .clk        (clk),
    .enable     (macro_enable[6]),
    .write      (macro_write[6]),
    .address    (macro_address[6]),
    .write_data (macro_write_data[6]),
    .read_data  (macro_read_data[6])
  );

  sram_256x128 u_bank3_lo (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_write_data[3]),
    .read_data  (macro_read_data[3])
  );

  sram_256x128 u_bank3_hi (
    .clk        (clk),
    .enable     (macro_enable[7]),
    .write      (macro_write[7]),
    .address    (macro_address[7]),
    .write_data (macro_write_data[7]),
    .read_data  (macro_read_data[7])
  );

  // --------------------------------------------------------------------------
  // AR to RD registers
  // --------------------------------------------------------------------------

  logic                 rd_valid;
  lane_control_t        rd_control;
  send_tag_t            rd_tag;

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
    rd_address             <= write_address;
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
  logic [DATA_BITS-1:0] rd_stream;

  clock_gate u_gate_stream (
    .clk         (clk),
    .enable      (issue | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_stream)
  );

  always_ff @(posedge clk_stream) begin
    rd_stream <= stream_data;
  end

  // --------------------------------------------------------------------------
  // RD: bank mux, write-buffer bypass and operand registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= rd_valid;
    end
  end

  // Every lane gets a copy of the controls of its own. One register for all
  // lanes was the worst path of the placed design, because its buffer tree
  // spans the lane band ahead of the EX1 logic. Synthesis keeps the copies.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_control[lane] <= rd_control;
    end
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

  // The bank mux selects are registered once per lane for the same reason:
  // a single copy drove several hundred mux inputs through a long chain of
  // buffers. A forwarded operand B is registered as zero, so the lanes OR
  // the forwarded value in without a select for the bank value.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_read_lane
    localparam int LOW = lane * WORD_BITS;

    logic                 a_from_bank;
    logic                 forwarded;
    logic [UNIT_BITS-1:0] port0_lane_unit;
    logic [UNIT_BITS-1:0] port1_lane_unit;
    logic                 port0_buffered;
    logic                 port1_buffered;
    logic                 port0_position;
    logic                 port1_position;
    logic [WORD_BITS-1:0] port0_word;
    logic [WORD_BITS-1:0] port1_word;

    always_ff @(posedge clk) begin
      a_from_bank     <= slot.a_from_bank;
      forwarded       <= forward_b != FORWARD_NONE;
      port0_lane_unit <= port0_unit;
      port1_lane_unit <= port1_unit;
      port0_buffered  <= bank_hit0[port0_unit];
      port1_buffered  <= bank_hit1[port1_unit];
      port0_position  <= bank_position0[port0_unit];
      port1_position  <= bank_position1[port1_unit];
    end

    always_comb begin
      if (port0_buffered) begin
        port0_word = port0_position ? bank_entry1_data[port0_lane_unit][LOW +: WORD_BITS] :
                                      bank_entry0_data[port0_lane_unit][LOW +: WORD_BITS];
      end else begin
        port0_word = bank_read_data[port0_lane_unit][LOW +: WORD_BITS];
      end
      if (port1_buffered) begin
        port1_word = port1_position ? bank_entry1_data[port1_lane_unit][LOW +: WORD_BITS] :
                                      bank_entry0_data[port1_lane_unit][LOW +: WORD_BITS];
      end else begin
        port1_word = bank_read_data[port1_lane_unit][LOW +: WORD_BITS];
      end
    end

    always_ff @(posedge clk_operand_a) begin
      operand_a[LOW +: WORD_BITS] <= a_from_bank ? port0_word : rd_stream[LOW +: WORD_BITS];
    end

    always_ff @(posedge clk_operand_b) begin
      operand_b[LOW +: WORD_BITS] <= forwarded ? '0 : port1_word;
    end

    always_ff @(posedge clk_operand_x) begin
      operand_x[LOW +: WORD_BITS] <= port0_word;
    end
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
    ex1_address       <= rd_address;
    ex2_address       <= ex1_address;
    ex3_address       <= ex2_address;
    wb_address        <= ex3_address;
    ex1_float_combine <= rd_float_combine;
    ex1_tag           <= rd_tag;
    ex2_tag           <= ex1_tag;
    ex3_tag           <= ex2_tag;
    writeback_tag     <= ex3_tag;
  end

  assign writeback_valid = result_valid;

endmodule
