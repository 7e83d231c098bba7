// ============================================================================
// schedule_unit.sv
// PC stage context, schedule decision and issue slots
// ============================================================================

module schedule_unit
  import scan_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  stream_beat_t             in_beat,
  input  logic [1:0]               in_source,
  input  logic                     in_frame_start,
  input  logic                     in_malformed,

  input  logic [CONTEXT_BITS-1:0]  context_read_data,
  output logic                     context_write,
  output logic [COMM_BITS-1:0]     context_write_index,
  output logic [CONTEXT_BITS-1:0]  context_write_data,

  output logic                     slot_valid,
  input  logic                     slot_ready,
  output issue_slot_t              slot,

  output logic                     internal_valid,
  input  logic                     internal_ready,
  output stream_beat_t             internal_beat,
  output logic                     internal_queue_full,

  input  logic                     engine_enable,
  input  logic                     active_write,
  input  logic [COMMUNICATORS-1:0] active_write_mask,
  input  logic [COMMUNICATORS-1:0] active_write_value,
  output logic [COMMUNICATORS-1:0] active_vector,
  output logic                     context_result_valid,
  output logic [CONTEXT_BITS-1:0]  context_result_data,

  output logic                     drop_event,
  output logic [3:0]               drop_cause,
  output logic [COMM_BITS-1:0]     drop_communicator,
  output logic                     poison_event,
  output logic                     done_event,
  output logic                     done_error,
  output logic [COMM_BITS-1:0]     done_communicator,
  output logic [SEQUENCE_BITS-1:0] done_sequence,

  input  logic                     tick,
  output logic                     wait_valid,
  output logic [COMM_BITS-1:0]     wait_communicator,
  output logic [7:0]               wait_age
);

  localparam int ITEM_BITS   = 18;
  localparam int QUEUE_DEPTH = 4;

  // --------------------------------------------------------------------------
  // PC register
  // --------------------------------------------------------------------------

  logic                     pc_valid;
  logic [BEAT_BITS-1:0]     pc_data;
  logic                     pc_last;
  logic                     pc_error;
  logic                     pc_keep_full;
  logic [1:0]               pc_source;
  logic                     pc_frame_start;
  logic                     pc_malformed;
  logic [COMM_BITS-1:0]     pc_communicator;
  logic [1:0]               pc_segment;
  logic [STEP_BITS-1:0]     pc_step;
  logic                     pc_first;
  logic [7:0]               pc_record_select;
  logic [PARK_STEPS-1:0]    pc_step_select;
  logic [PARK_STEPS-1:0]    pc_step_next_select;
  logic [SEQUENCE_BITS-1:0] pc_sequence_less;
  logic                     pc_load;
  logic                     pc_leave;
  logic                     pc_clk;

  // Frame state from the header decision
  logic                     frame_drop;
  logic                     frame_expand;
  logic [3:0]               beat_index;
  logic [3:0]               frame_last_index;
  logic [COMM_BITS-1:0]     frame_communicator;
  logic [SEQUENCE_BITS-1:0] frame_sequence;
  logic                     frame_complete;
  logic [1:0]               frame_dtype;
  logic [1:0]               frame_op;
  logic [1:0]               frame_func;
  logic [1:0]               frame_host_select;
  logic                     frame_a_from_bank;
  logic                     frame_read0;
  logic [ENTRY_BITS-1:0]    frame_read0_entry;
  logic                     frame_read1;
  logic [ENTRY_BITS-1:0]    frame_read1_entry;
  logic                     frame_write;
  logic [ENTRY_BITS-1:0]    frame_write_entry;
  logic                     frame_to_tx;
  logic                     frame_to_host;

  // Pending context write-back
  logic                     writeback_valid;
  logic [COMM_BITS-1:0]     writeback_index;
  logic [CONTEXT_BITS-1:0]  writeback_data;
  logic                     writeback_clk;

  // Beat movement
  logic [COMM_BITS-1:0]     in_communicator;
  logic [1:0]               in_segment;
  logic [STEP_BITS-1:0]     in_step;
  logic                     slot_open;
  logic                     header_commit;
  logic                     payload_beat;
  logic                     payload_take;
  logic                     payload_issue;
  logic                     expand_take;

  assign slot_open = !slot_valid | slot_ready;

  // Source-dependent field positions
  assign in_communicator = (in_source == SOURCE_CONFIG) ? in_beat.data[7:2] : in_beat.data[9:4];
  assign in_segment      = (in_source == SOURCE_INTERNAL) ? in_beat.data[12:11] : in_beat.data[33:32];
  assign in_step         = (in_source == SOURCE_INTERNAL) ? in_beat.data[16:13] : in_beat.data[30:27];

  // A frame start is decided in a cycle with a free slot register. An
  // internal item frees the PC register at once and expands from the frame
  // state, and the beat behind it waits until the expansion ends.
  assign header_commit = pc_valid & pc_frame_start & !frame_expand & slot_open;
  assign payload_beat  = pc_valid & !pc_frame_start & !frame_expand;
  assign payload_take  = payload_beat & (frame_drop | slot_open);
  assign payload_issue = payload_take & !frame_drop;
  assign expand_take   = frame_expand & slot_open;

  assign pc_leave = header_commit | payload_take;
  assign in_ready = !pc_valid | pc_leave;
  assign pc_load  = in_valid & in_ready;

  // --------------------------------------------------------------------------
  // Context of the frame
  // --------------------------------------------------------------------------

  localparam int SELECT_GROUPS = 16;
  localparam int GROUP_BITS    = CONTEXT_BITS / SELECT_GROUPS;
  localparam int STATIC_GROUPS = 96 / GROUP_BITS;

  logic                     decision_context_write;
  logic                     forward_next;
  logic                     fresh_next;
  logic [SELECT_GROUPS-1:0] select_writeback;
  logic [SELECT_GROUPS-1:0] select_macro;
  logic [SELECT_GROUPS-1:0] select_copy;
  logic [CONTEXT_BITS-1:0]  context_copy;
  logic [CONTEXT_BITS-1:0]  context_entry;
  logic                     context_copy_clk;
  logic [COMMUNICATORS-1:0] fresh;
  logic                     pc_active;

  // The write-back goes to the macro one cycle after its decision. A header
  // that moved into PC in the decision cycle read the old entry, so it takes
  // the written entry from the write-back register instead.
  assign forward_next = pc_load & header_commit & decision_context_write
                      & (in_communicator == pc_communicator);

  // Entry source, one-hot and decided a cycle ahead. Each group of the
  // entry has its own copy of the selects, which keeps one flop from
  // driving all 256 bits through a buffer tree ahead of the decision.
  // After activation the dynamic part reads as zero until written back,
  // so a fresh communicator selects nothing there.
  for (genvar g = 0; g < SELECT_GROUPS; g++) begin : gen_context_select
    logic hidden;

    assign hidden = (g >= STATIC_GROUPS) & fresh_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_writeback[g] <= 1'b0;
        select_macro[g]     <= 1'b0;
        select_copy[g]      <= 1'b1;
      end else begin
        select_writeback[g] <= forward_next & !hidden;
        select_macro[g]     <= pc_load & !forward_next & !hidden;
        select_copy[g]      <= !pc_load & !hidden;
      end
    end

    assign context_entry[g*GROUP_BITS +: GROUP_BITS] =
        ({GROUP_BITS{select_writeback[g]}} & writeback_data[g*GROUP_BITS +: GROUP_BITS])
      | ({GROUP_BITS{select_macro[g]}}     & context_read_data[g*GROUP_BITS +: GROUP_BITS])
      | ({GROUP_BITS{select_copy[g]}}      & context_copy[g*GROUP_BITS +: GROUP_BITS]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_valid        <= 1'b0;
      pc_source       <= SOURCE_CONFIG;
      pc_frame_start  <= 1'b0;
      pc_malformed    <= 1'b0;
      pc_communicator <= '0;
      pc_segment      <= 2'd0;
      pc_step         <= '0;
      pc_first        <= 1'b0;
    end else begin
      if (in_ready) begin
        pc_valid <= in_valid;
      end
      pc_first        <= pc_load;
      if (pc_load) begin
        pc_source       <= in_source;
        pc_frame_start  <= in_frame_start;
        pc_malformed    <= in_malformed;
        pc_communicator <= in_communicator;
        pc_segment      <= in_segment;
        pc_step         <= in_step;
      end
    end
  end

  clock_gate u_pc_gate (
    .clk         (clk),
    .enable      (pc_load | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pc_clk)
  );

  // Wide registers have no reset term. The open gate loads them during
  // reset, and they are read only behind valid flags.
  always_ff @(posedge pc_clk) begin
    pc_data      <= in_beat.data;
    pc_last      <= in_beat.last;
    pc_error     <= in_beat.error;
    pc_keep_full <= in_beat.keep_full;
  end

  // Decodes of the beat that the decision needs early, taken as it enters
  // PC: the record of its parity and segment, its step and the next one as
  // park bits, and the sequence number below its own.
  always_ff @(posedge pc_clk) begin
    pc_record_select    <= 8'(1) << {in_beat.data[10], in_segment};
    pc_step_select      <= PARK_STEPS'(1) << in_step;
    pc_step_next_select <= PARK_STEPS'(1) << ({1'b0, in_step} + 5'd1);
    pc_sequence_less    <= in_beat.data[17:10] - 8'd1;
  end

  // The macro output changes with the next header's read, so a header that
  // waits for the slot register works from a copy. The copy holds the entry
  // as the decision saw it. Fresh can be set but not cleared while the
  // header waits, so a copy with its dynamic part hidden stays right.
  clock_gate u_context_copy_gate (
    .clk         (clk),
    .enable      ((pc_first & pc_frame_start) | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (context_copy_clk)
  );

  always_ff @(posedge context_copy_clk) begin
    context_copy <= context_entry;
  end

  // --------------------------------------------------------------------------
  // Schedule decision
  // --------------------------------------------------------------------------

  logic                     decision_drop;
  logic [3:0]               decision_drop_cause;
  logic                     decision_issue;
  logic [CONTEXT_BITS-1:0]  decision_context;
  logic                     decision_result;
  logic                     decision_complete;
  logic [SEQUENCE_BITS-1:0] decision_sequence;
  logic [3:0]               decision_wait_restart;
  logic [3:0]               decision_wait_start;
  logic [3:0]               decision_wait_stop;
  logic                     decision_push;
  logic [ITEM_BITS-1:0]     decision_item;
  logic [95:0]              decision_header;
  logic                     decision_to_tx;
  logic                     decision_to_host;
  logic [RANK_BITS-1:0]     decision_map_index;
  logic [3:0]               decision_last_index;
  logic [1:0]               decision_dtype;
  logic [1:0]               decision_op;
  logic [1:0]               decision_func;
  logic [1:0]               decision_host_select;
  logic                     decision_a_from_bank;
  logic                     decision_read0;
  logic [ENTRY_BITS-1:0]    decision_read0_entry;
  logic                     decision_read1;
  logic [ENTRY_BITS-1:0]    decision_read1_entry;
  logic                     decision_write;
  logic [ENTRY_BITS-1:0]    decision_write_entry;

  schedule_decision #(
    .ITEM_BITS (ITEM_BITS)
  ) u_decision (
    .source             (pc_source),
    .communicator       (pc_communicator),
    .parity             (pc_data[10]),
    .segment            (pc_segment),
    .step               (pc_step),
    .record_select      (pc_record_select),
    .step_select        (pc_step_select),
    .step_next_select   (pc_step_next_select),
    .header_sequence    (pc_data[17:10]),
    .sequence_less      (pc_sequence_less),
    .header_source      (pc_data[26:18]),
    .header_length      (pc_data[38:34]),
    .header_dtype       (pc_data[40:39]),
    .header_op          (pc_data[42:41]),
    .header_exclusive   (pc_data[43]),
    .header_destination (pc_data[72:64]),
    .item_work          (pc_data[3:0]),
    .item_sweep         (pc_data[17]),
    .item_cancelled     (pc_data[18]),
    .config_op          (pc_data[1:0]),
    .config_words       (pc_data[127:32]),
    .malformed          (pc_malformed),
    .entry              (context_entry),
    .active             (pc_active),
    .engine_enable      (engine_enable),
    .drop               (decision_drop),
    .drop_cause         (decision_drop_cause),
    .issue              (decision_issue),
    .context_write      (decision_context_write),
    .context_data       (decision_context),
    .context_result     (decision_result),
    .complete           (decision_complete),
    .frame_sequence     (decision_sequence),
    .wait_restart       (decision_wait_restart),
    .wait_start         (decision_wait_start),
    .wait_stop          (decision_wait_stop),
    .push               (decision_push),
    .push_item          (decision_item),
    .header_words       (decision_header),
    .to_tx              (decision_to_tx),
    .to_host            (decision_to_host),
    .map_index          (decision_map_index),
    .last_index         (decision_last_index),
    .dtype              (decision_dtype),
    .op                 (decision_op),
    .func               (decision_func),
    .host_select        (decision_host_select),
    .a_from_bank        (decision_a_from_bank),
    .read0              (decision_read0),
    .read0_entry        (decision_read0_entry),
    .read1              (decision_read1),
    .read1_entry        (decision_read1_entry),
    .write              (decision_write),
    .write_entry        (decision_write_entry)
  );

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  logic pc_internal;
  logic pc_config;
  logic config_map;
  logic at_last_index;
  logic early_last;
  logic missing_last;
  logic flagged_last;
  logic poison;
  logic frame_end;
  logic expand_end;

  assign pc_internal = (pc_source == SOURCE_INTERNAL);
  assign pc_config   = (pc_source == SOURCE_CONFIG);
  assign config_map  = pc_config & pc_data[1];

  // A beat poisons its frame with tlast before or after the length, the
  // error flag with tlast, or a partial keep after the header was taken. The
  // malformed flag matters at the header only, because a malformed header
  // drops its whole frame.
  assign at_last_index = (beat_index == frame_last_index);
  assign early_last    = pc_last & !at_last_index;
  assign missing_last  = !pc_last & at_last_index;
  assign flagged_last  = pc_last & pc_error;
  assign poison        = payload_issue & (early_last | missing_last | flagged_last | !pc_keep_full);
  assign frame_end     = payload_issue & (at_last_index | poison);
  assign expand_end    = expand_take & at_last_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_drop         <= 1'b0;
      frame_expand       <= 1'b0;
      beat_index         <= 4'd0;
      frame_last_index   <= 4'd0;
      frame_communicator <= '0;
      frame_sequence     <= '0;
      frame_complete     <= 1'b0;
      frame_dtype        <= 2'd0;
      frame_op           <= 2'd0;
      frame_func         <= FUNC_PASS_A;
      frame_host_select  <= HOST_RESULT;
      frame_a_from_bank  <= 1'b0;
      frame_read0        <= 1'b0;
      frame_read0_entry  <= '0;
      frame_read1        <= 1'b0;
      frame_read1_entry  <= '0;
      frame_write        <= 1'b0;
      frame_write_entry  <= '0;
      frame_to_tx        <= 1'b0;
      frame_to_host      <= 1'b0;
    end else begin
      if (header_commit & !pc_config) begin
        frame_drop         <= !decision_issue & !pc_internal & !pc_last;
        frame_expand       <= decision_issue & pc_internal;
        beat_index         <= 4'd0;
        frame_last_index   <= decision_last_index;
        frame_communicator <= pc_communicator;
        frame_sequence     <= pc_internal ? decision_sequence : pc_data[17:10];
        frame_complete     <= decision_complete;
        frame_dtype        <= decision_dtype;
        frame_op           <= decision_op;
        frame_func         <= decision_func;
        frame_host_select  <= decision_host_select;
        frame_a_from_bank  <= decision_a_from_bank;
        frame_read0        <= decision_read0;
        frame_read0_entry  <= decision_read0_entry;
        frame_read1        <= decision_read1;
        frame_read1_entry  <= decision_read1_entry;
        frame_write        <= decision_write;
        frame_write_entry  <= decision_write_entry;
        frame_to_tx        <= decision_to_tx;
        frame_to_host      <= decision_to_host;
      end

      // Drop up to tlast
      if (payload_take & frame_drop & pc_last) begin
        frame_drop <= 1'b0;
      end
      if (payload_issue) begin
        beat_index <= beat_index + 4'd1;
      end
      if (frame_end) begin
        frame_drop <= !pc_last;
      end

      if (expand_take) begin
        beat_index <= beat_index + 4'd1;
      end
      if (expand_end) begin
        frame_expand <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue slot
  // --------------------------------------------------------------------------

  localparam int SLOT_GROUPS     = 8;
  localparam int SLOT_GROUP_BITS = BEAT_BITS / SLOT_GROUPS;

  issue_slot_t           slot_next;
  issue_slot_t           header_slot;
  issue_slot_t           config_slot;
  issue_slot_t           payload_slot;
  logic [BEAT_BITS-1:0]  header_data;
  logic [BEAT_BITS-1:0]  config_data;
  logic [BEAT_BITS-1:0]  slot_data;
  logic [ENTRY_BITS-1:0] beat_offset;
  logic                  slot_fill;
  logic                  slot_load;
  logic                  slot_clk;

  // Header slot, passed through as A
  always_comb begin
    header_slot           = '0;
    header_slot.header    = 1'b1;
    header_slot.dtype     = decision_dtype;
    header_slot.op        = decision_op;
    header_slot.func      = FUNC_PASS_A;
    header_slot.to_tx     = decision_to_tx;
    header_slot.to_host   = decision_to_host;
    header_slot.map_read  = decision_to_tx;
    header_slot.map_index = decision_map_index;
  end

  // Rank-map access
  always_comb begin
    config_slot               = '0;
    config_slot.last          = 1'b1;
    config_slot.config_access = 1'b1;
    config_slot.func          = FUNC_PASS_A;
    config_slot.map_read      = (pc_data[1:0] == CONFIG_MAP_READ);
    config_slot.map_write     = (pc_data[1:0] == CONFIG_MAP_WRITE);
    config_slot.map_index     = pc_data[16:8];
  end

  // Payload slot, entries four apart per beat
  assign beat_offset = ENTRY_BITS'({beat_index, 2'b00});

  always_comb begin
    payload_slot             = '0;
    payload_slot.dtype       = frame_dtype;
    payload_slot.op          = frame_op;
    payload_slot.func        = frame_func;
    payload_slot.host_select = frame_host_select;
    payload_slot.a_from_bank = frame_a_from_bank;
    payload_slot.read0       = frame_read0;
    payload_slot.read0_entry = frame_read0_entry | beat_offset;
    payload_slot.read1       = frame_read1;
    payload_slot.read1_entry = frame_read1_entry | beat_offset;
    payload_slot.write       = frame_write;
    payload_slot.write_entry = frame_write_entry | beat_offset;
    payload_slot.to_tx       = frame_to_tx;
    payload_slot.to_host     = frame_to_host;
    if (frame_expand) begin
      payload_slot.last = at_last_index;
    end else begin
      payload_slot.last       = at_last_index | poison;
      payload_slot.error_mark = poison;
    end
  end

  // Slot data by word. Each word has its own copies of pc_valid,
  // pc_frame_start and frame_expand, which choose between header and
  // payload, so the select of the 256 bits is not one net behind a buffer
  // tree. An expanding item carries no data.
  assign header_data = {160'd0, decision_header};
  assign config_data = {192'd0, pc_data[191:128]};

  for (genvar g = 0; g < SLOT_GROUPS; g++) begin : gen_slot_data
    logic valid_copy;
    logic start_copy;
    logic expand_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_copy  <= 1'b0;
        start_copy  <= 1'b0;
        expand_copy <= 1'b0;
      end else begin
        if (in_ready) begin
          valid_copy <= in_valid;
        end
        if (pc_load) begin
          start_copy <= in_frame_start;
        end
        if (header_commit & !pc_config) begin
          expand_copy <= decision_issue & pc_internal;
        end
        if (expand_end) begin
          expand_copy <= 1'b0;
        end
      end
    end

    always_comb begin
      if (valid_copy & start_copy & !expand_copy) begin
        slot_data[g*SLOT_GROUP_BITS +: SLOT_GROUP_BITS] = config_map ? config_data[g*SLOT_GROUP_BITS +: SLOT_GROUP_BITS]
                                                                     : header_data[g*SLOT_GROUP_BITS +: SLOT_GROUP_BITS];
      end else if (expand_copy) begin
        slot_data[g*SLOT_GROUP_BITS +: SLOT_GROUP_BITS] = '0;
      end else begin
        slot_data[g*SLOT_GROUP_BITS +: SLOT_GROUP_BITS] = pc_data[g*SLOT_GROUP_BITS +: SLOT_GROUP_BITS];
      end
    end
  end

  // The select leaves out the slot register's own state, which only gates
  // the load, to keep slot_ready off the data path.
  always_comb begin
    if (pc_valid & pc_frame_start & !frame_expand) begin
      slot_next = config_map ? config_slot : header_slot;
    end else begin
      slot_next = payload_slot;
    end
    slot_next.data = slot_data;
  end

  // Every frame that reaches the array starts with its header slot, which
  // is empty when the frame sends nothing.
  assign slot_fill = expand_take | payload_issue
                   | (header_commit & (config_map | decision_issue));
  assign slot_load = expand_take | payload_issue | header_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (slot_open) begin
      slot_valid <= slot_fill;
    end
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= slot_next;
  end

  // --------------------------------------------------------------------------
  // Context write-back and register file results
  // --------------------------------------------------------------------------

  // Context accesses return through the write-back register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid      <= 1'b0;
      writeback_index      <= '0;
      context_result_valid <= 1'b0;
    end else begin
      writeback_valid      <= header_commit & decision_context_write;
      context_result_valid <= header_commit & decision_result & !config_map;
      if (header_commit) begin
        writeback_index <= pc_communicator;
      end
    end
  end

  clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (header_commit | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_data <= decision_context;
  end

  assign context_write       = writeback_valid;
  assign context_write_index = writeback_index;
  assign context_write_data  = writeback_data;
  assign context_result_data = writeback_data;

  // --------------------------------------------------------------------------
  // Active vector
  // --------------------------------------------------------------------------

  logic [COMMUNICATORS-1:0] active;
  logic [COMMUNICATORS-1:0] active_written;
  logic [COMMUNICATORS-1:0] activated;
  logic [COMMUNICATORS-1:0] poisoned;
  logic [COMMUNICATORS-1:0] fresh_cleared;
  logic [COMMUNICATORS-1:0] fresh_now;
  logic                     writeback_activated;
  logic [COMM_BITS-1:0]     lookup_index [2];
  logic [1:0]               lookup_written;
  logic [1:0]               lookup_activated;
  logic [1:0]               lookup_fresh;
  logic                     decision_cleared;
  logic                     fresh_entering;
  logic                     fresh_staying;
  logic                     active_entering;
  logic                     active_staying;

  assign active_written = active_write ? ((active & ~active_write_mask) | (active_write_value & active_write_mask))
                                       : active;
  assign activated      = active_written & ~active;

  // A poisoned frame deactivates its communicator even against a register
  // write in the same cycle.
  assign poisoned = poison ? (COMMUNICATORS'(1) << frame_communicator) : '0;

  // The fresh flops take a decision's clear one cycle late, from the
  // write-back register, to keep the 64 bits out of the decision's cone.
  // An activation in the decision cycle still wins.
  assign fresh_cleared = (writeback_valid & !writeback_activated) ? (COMMUNICATORS'(1) << writeback_index) : '0;
  assign fresh_now     = fresh & ~fresh_cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active              <= '0;
      fresh               <= '0;
      writeback_activated <= 1'b0;
    end else begin
      active              <= active_written & ~poisoned;
      fresh               <= fresh_now | activated;
      writeback_activated <= lookup_activated[1];
    end
  end

  assign active_vector = active;

  // Fresh and active bits of the beat in PC are kept as they stand after
  // each cycle, so the decision starts from flops instead of 64-way selects.
  // Fresh goes into the entry selects. This cycle's clear reaches the beat
  // through the compare, ahead of the fresh flops. Both candidates, the
  // beat that enters and the beat that stays, are looked up before pc_load
  // picks one, because pc_load comes late from the slot register's ready.
  // Each lookup applies the register write to its own bits only, which
  // keeps the write's fanout to all 64 bits out of the way.
  assign lookup_index[0] = in_communicator;
  assign lookup_index[1] = pc_communicator;

  for (genvar k = 0; k < 2; k++) begin : gen_lookup
    logic was_active;
    logic mask;
    logic value;

    assign was_active = active[lookup_index[k]];
    assign mask       = active_write_mask[lookup_index[k]];
    assign value      = active_write_value[lookup_index[k]];

    assign lookup_written[k]   = active_write ? ((was_active & !mask) | (value & mask)) : was_active;
    assign lookup_activated[k] = lookup_written[k] & !was_active;
    assign lookup_fresh[k]     = fresh_now[lookup_index[k]];
  end

  assign decision_cleared = header_commit & decision_context_write;

  assign fresh_entering  = (lookup_fresh[0] & !(decision_cleared & (pc_communicator == in_communicator)))
                         | lookup_activated[0];
  assign fresh_staying   = (lookup_fresh[1] & !decision_cleared) | lookup_activated[1];
  assign active_entering = lookup_written[0] & !(poison & (frame_communicator == in_communicator));
  assign active_staying  = lookup_written[1] & !(poison & (frame_communicator == pc_communicator));

  assign fresh_next = pc_load ? fresh_entering : fresh_staying;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_active <= 1'b0;
    end else begin
      pc_active <= pc_load ? active_entering : active_staying;
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic completion_end;

  assign completion_end = frame_complete & ((frame_end & !poison) | expand_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event        <= 1'b0;
      drop_cause        <= 4'd0;
      drop_communicator <= '0;
      poison_event      <= 1'b0;
      done_event        <= 1'b0;
      done_error        <= 1'b0;
      done_communicator <= '0;
      done_sequence     <= '0;
    end else begin
      drop_event   <= header_commit & decision_drop;
      poison_event <= poison;
      done_event   <= poison | completion_end;
      if (header_commit & decision_drop) begin
        drop_cause        <= decision_drop_cause;
        drop_communicator <= pc_communicator;
      end
      if (poison | completion_end) begin
        done_error        <= poison;
        done_communicator <= frame_communicator;
        done_sequence     <= frame_sequence;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Internal work queue
  // --------------------------------------------------------------------------

  logic                 queue_push;
  logic                 head_valid;
  logic [ITEM_BITS-1:0] head_item;
  logic                 head_cancelled;
  logic [1:0]           reserved;

  assign queue_push = header_commit & decision_push;

  // Frame starts in PH and PC may still push. The one in PH is counted
  // whenever a write-back could be holding it back.
  logic ph_reserved;
  logic pc_reserved;

  assign ph_reserved = (in_valid & in_frame_start & (in_source != SOURCE_CONFIG)) | writeback_valid;
  assign pc_reserved = pc_valid & pc_frame_start & !pc_config;
  assign reserved    = {1'b0, ph_reserved} + {1'b0, pc_reserved};

  work_queue #(
    .ITEM_BITS (ITEM_BITS),
    .DEPTH     (QUEUE_DEPTH)
  ) u_work_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push           (queue_push),
    .push_item      (decision_item),
    .active         (active),
    .head_valid     (head_valid),
    .head_take      (internal_ready),
    .head_item      (head_item),
    .head_cancelled (head_cancelled),
    .reserved       (reserved),
    .full           (internal_queue_full)
  );

  // Item bit 18 marks discarded work
  assign internal_valid          = head_valid;
  assign internal_beat.data      = BEAT_BITS'({head_cancelled, head_item});
  assign internal_beat.last      = 1'b1;
  assign internal_beat.keep_full = 1'b1;
  assign internal_beat.error     = 1'b0;

  // --------------------------------------------------------------------------
  // Wait tracker
  // --------------------------------------------------------------------------

  logic [3:0]           wait_restart;
  logic [3:0]           wait_start;
  logic [3:0]           wait_stop;
  logic [COMM_BITS-1:0] wait_touch_communicator;

  // A poisoned collective clears its active bit, which ends its waits in
  // the tracker. Touches are registered to keep the decision away from the
  // 256 stamps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_restart            <= '0;
      wait_start              <= '0;
      wait_stop               <= '0;
      wait_touch_communicator <= '0;
    end else begin
      wait_restart            <= header_commit ? decision_wait_restart : 4'b0000;
      wait_start              <= header_commit ? decision_wait_start : 4'b0000;
      wait_stop               <= header_commit ? decision_wait_stop : 4'b0000;
      wait_touch_communicator <= pc_communicator;
    end
  end

  wait_tracker u_wait_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .tick               (tick),
    .touch_restart      (wait_restart),
    .touch_start        (wait_start),
    .touch_stop         (wait_stop),
    .touch_communicator (wait_touch_communicator),
    .active             (active),
    .wait_valid         (wait_valid),
    .wait_communicator  (wait_communicator),
    .wait_age           (wait_age)
  );

endmodule
