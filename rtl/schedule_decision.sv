// ============================================================================
// schedule_decision.sv
// Schedule decision for one frame start at PC
// ============================================================================

module schedule_decision
  import scan_pkg::*;
#(
  parameter int ITEM_BITS = 18
) (
  input  logic [1:0]               source,
  input  logic [COMM_BITS-1:0]     communicator,
  input  logic                     parity,
  input  logic [1:0]               segment,
  input  logic [STEP_BITS-1:0]     step,
  input  logic [7:0]               record_select,
  input  logic [PARK_STEPS-1:0]    step_select,
  input  logic [PARK_STEPS-1:0]    step_next_select,
  input  logic [SEQUENCE_BITS-1:0] header_sequence,
  input  logic [SEQUENCE_BITS-1:0] sequence_less,
  input  logic [RANK_BITS-1:0]     header_source,
  input  logic [4:0]               header_length,
  input  logic [1:0]               header_dtype,
  input  logic [1:0]               header_op,
  input  logic                     header_exclusive,
  input  logic [RANK_BITS-1:0]     header_destination,
  input  logic [3:0]               item_work,
  input  logic                     item_sweep,
  input  logic                     item_cancelled,
  input  logic [1:0]               config_op,
  input  logic [95:0]              config_words,
  input  logic                     malformed,
  input  logic [CONTEXT_BITS-1:0]  entry,
  input  logic                     active,
  input  logic                     engine_enable,

  // Outcome
  output logic                     drop,
  output logic [3:0]               drop_cause,
  output logic                     issue,
  output logic                     context_write,
  output logic [CONTEXT_BITS-1:0]  context_data,
  output logic                     context_result,
  output logic                     complete,
  output logic [SEQUENCE_BITS-1:0] frame_sequence,
  output logic [3:0]               wait_restart,
  output logic [3:0]               wait_start,
  output logic [3:0]               wait_stop,

  // Follow-up work
  output logic                     push,
  output logic [ITEM_BITS-1:0]     push_item,

  // Header slot
  output logic [95:0]              header_words,
  output logic                     to_tx,
  output logic                     to_host,
  output logic [RANK_BITS-1:0]     map_index,

  // Payload slot template
  output logic [3:0]               last_index,
  output logic [1:0]               dtype,
  output logic [1:0]               op,
  output logic [1:0]               func,
  output logic [1:0]               host_select,
  output logic                     a_from_bank,
  output logic                     read0,
  output logic [ENTRY_BITS-1:0]    read0_entry,
  output logic                     read1,
  output logic [ENTRY_BITS-1:0]    read1_entry,
  output logic                     write,
  output logic [ENTRY_BITS-1:0]    write_entry
);

  localparam int RECORD_BITS  = 18;
  localparam int RECORD_BASE  = 112;
  localparam int RECORDS      = 8;

  localparam logic [3:0] WORK_REPLAY       = 4'd1;
  localparam logic [3:0] WORK_RESEND       = 4'd2;
  localparam logic [3:0] WORK_HOST_REPLAY  = 4'd3;
  localparam logic [3:0] WORK_RESEND_FINAL = 4'd4;
  localparam logic [3:0] WORK_SERVICE      = 4'd5;

  localparam logic [1:0] PARTNER_ZERO = 2'd0;
  localparam logic [1:0] PARTNER_NEXT = 2'd1;
  localparam logic [1:0] PARTNER_STEP = 2'd2;

  typedef enum logic [3:0] {
    ACTION_NONE,
    ACTION_DROP,
    ACTION_PARK,
    ACTION_COMBINE,
    ACTION_REPLAY,
    ACTION_HOST_STORE,
    ACTION_HOST_EARLY,
    ACTION_HOST_REPLAY,
    ACTION_RESEND,
    ACTION_RESEND_FINAL,
    ACTION_CONTEXT_READ,
    ACTION_CONTEXT_WRITE
  } action_t;

  // Segment record: own 0, step 4:1, park 14:5, sending 15, done 16, early 17
  typedef struct packed {
    logic                  early;
    logic                  done;
    logic                  sending;
    logic [PARK_STEPS-1:0] park;
    logic [STEP_BITS-1:0]  step;
    logic                  own;
  } record_t;

  // A value reaches 2^position when it has a bit at that position or
  // above. The mask depends on the step alone, so only the AND-OR waits
  // for the context data.
  function automatic logic reaches(input logic [RANK_BITS-1:0] value,
                                   input logic [4:0]           position);
    logic [RANK_BITS-1:0] above;
    for (int i = 0; i < RANK_BITS; i++) begin
      above[i] = (5'(i) >= position);
    end
    return |(value & above);
  endfunction

  // Sum of a rank and a power of two (or zero), as an increment from the
  // set bit. Written out, it cannot be merged with the other sums into one
  // adder behind the late select of the schedule form.
  function automatic logic [RANK_BITS-1:0] add_power(input logic [RANK_BITS-1:0] value,
                                                     input logic [RANK_BITS-1:0] power);
    logic [RANK_BITS-1:0] carry;
    carry[0] = power[0];
    for (int i = 1; i < RANK_BITS; i++) begin
      carry[i] = power[i] | (carry[i-1] & value[i-1]);
    end
    return value ^ carry;
  endfunction

  // --------------------------------------------------------------------------
  // Context fields
  // --------------------------------------------------------------------------

  logic [9:0]               size;
  logic [RANK_BITS-1:0]     rank;
  logic                     doubling;
  logic [1:0]               context_dtype;
  logic [1:0]               context_op;
  logic                     context_exclusive;
  logic [1:0]               segment_log2;
  logic [2:0]               beats_log2;
  logic [ENTRY_BITS-1:0]    psum_base;
  logic [2:0]               slots_log2;
  logic [RANK_BITS-1:0]     map_base;
  logic [SEQUENCE_BITS-1:0] current;
  record_t                  records [RECORDS];

  assign size              = entry[9:0];
  assign rank              = entry[18:10];
  assign doubling          = entry[19];
  assign context_dtype     = entry[21:20];
  assign context_op        = entry[23:22];
  assign context_exclusive = entry[24];
  assign segment_log2      = entry[26:25];
  assign beats_log2        = entry[29:27];
  assign psum_base         = entry[41:32];
  assign slots_log2        = entry[44:42];
  assign map_base          = entry[53:45];
  assign current           = entry[103:96];

  for (genvar i = 0; i < RECORDS; i++) begin : gen_record
    assign records[i] = entry[RECORD_BASE + RECORD_BITS*i +: RECORD_BITS];
  end

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------

  logic is_config;
  logic is_internal;
  logic is_network;
  logic is_host;

  assign is_config   = (source == SOURCE_CONFIG);
  assign is_internal = (source == SOURCE_INTERNAL);
  assign is_network  = (source == SOURCE_NETWORK);
  assign is_host     = (source == SOURCE_HOST);

  // --------------------------------------------------------------------------
  // Schedule of this rank
  // --------------------------------------------------------------------------

  logic                 subtract;
  logic                 shifted;
  logic [4:0]           frame_length;
  logic [3:0]           segments_present;
  logic [4:0]           step_next;
  logic [4:0]           step_after;
  logic [4:0]           step_below;

  // Exclusive INT32 sums subtract the own value. Other exclusive doubling
  // scans use the shifted form.
  assign subtract = context_exclusive & (context_dtype == DTYPE_INT32) & (context_op == OP_SUM);
  assign shifted  = doubling & context_exclusive & !subtract;

  assign frame_length  = 5'd1 << beats_log2;
  assign last_index    = 4'(frame_length - 5'd1);
  always_comb begin
    case (segment_log2)
      2'd0:    segments_present = 4'b0001;
      2'd1:    segments_present = 4'b0011;
      default: segments_present = 4'b1111;
    endcase
  end

  assign step_next  = {1'b0, step} + 5'd1;
  assign step_after = {1'b0, step} + 5'd2;
  assign step_below = {1'b0, step} - 5'd1;

  // Receives at the step before, at and after this one. Receives form a
  // prefix of the steps, so the step count is where they end: this is the
  // final step when it receives and the next does not, and a step equals
  // the count when it is the first that does not receive.
  logic                 receives_below;
  logic                 receives_here;
  logic                 receives_next;
  logic                 step_receives;
  logic                 final_step;
  logic                 at_receive_count;
  logic [RANK_BITS-1:0] rank_less;

  assign rank_less = RANK_BITS'(prefix_sum(WORD_BITS'(rank), WORD_BITS'({RANK_BITS{1'b1}}), 1'b0));

  always_comb begin
    if (rank == '0) begin
      receives_below = 1'b0;
      receives_here  = 1'b0;
      receives_next  = 1'b0;
    end else if (!doubling) begin
      receives_below = (step == 4'd1);
      receives_here  = (step == '0);
      receives_next  = 1'b0;
    end else if (!shifted) begin
      receives_below = reaches(rank, step_below);
      receives_here  = reaches(rank, {1'b0, step});
      receives_next  = reaches(rank, step_next);
    end else begin
      receives_below = (step == 4'd1) | reaches(rank_less, {1'b0, step} - 5'd2);
      receives_here  = (step == '0) | reaches(rank_less, step_below);
      receives_next  = reaches(rank_less, {1'b0, step});
    end
  end

  assign step_receives    = receives_here;
  assign final_step       = receives_here & !receives_next;
  assign at_receive_count = !receives_here & ((step == '0) | receives_below);

  // A send over distance 2^e exists when 2^e <= size - 1 - rank. Every
  // distance that a send can use is checked, and the schedule form then
  // selects among them.
  logic [9:0] gap;
  logic       reach_zero;
  logic       reach_one;
  logic       reach_below;
  logic       reach_here;
  logic       reach_next;
  logic       reach_after;

  assign gap = 10'(prefix_sum(WORD_BITS'(size), WORD_BITS'(~{1'b0, rank}), 1'b0));

  assign reach_zero  = !gap[9] & reaches(gap[8:0], 5'd0);
  assign reach_one   = !gap[9] & reaches(gap[8:0], 5'd1);
  assign reach_below = !gap[9] & reaches(gap[8:0], (step == '0) ? 5'd0 : step_below);
  assign reach_here  = !gap[9] & reaches(gap[8:0], {1'b0, step});
  assign reach_next  = !gap[9] & reaches(gap[8:0], step_next);
  assign reach_after = !gap[9] & reaches(gap[8:0], step_after);

  // Sequential sends on step 0 only, and shifted ones above step 0 from
  // rank 1 up.
  logic send_at_zero;
  logic send_at_one;
  logic send_at_step;
  logic send_at_next;
  logic send_at_after;

  assign send_at_zero  = reach_zero;
  assign send_at_one   = (shifted ? reach_zero : reach_one) & doubling & !(shifted & (rank == '0));
  assign send_at_step  = (!doubling ? reach_zero : (shifted ? reach_below : reach_here)) & (doubling | (step == '0))
                       & !(shifted & (step != '0) & (rank == '0));
  assign send_at_next  = (shifted ? reach_here : reach_next) & doubling & !(shifted & (rank == '0));
  assign send_at_after = (shifted ? reach_next : reach_after) & doubling & !(shifted & (rank == '0));

  // --------------------------------------------------------------------------
  // Record of the frame
  // --------------------------------------------------------------------------

  record_t               record;
  logic [15:0]           park_steps;
  logic                  record_park;
  logic                  record_park_next;

  // The record and step selects are one-hot, decoded as the beat entered
  // PC, so the entry meets only an AND-OR here.
  always_comb begin
    record = '0;
    for (int i = 0; i < RECORDS; i++) begin
      record = record | (records[i] & {RECORD_BITS{record_select[i]}});
    end
  end

  // Steps past the park vector read as not parked.
  assign park_steps       = 16'(record.park);
  assign record_park      = |(record.park & step_select);
  assign record_park_next = |(record.park & step_next_select);

  // --------------------------------------------------------------------------
  // Frame checks
  // --------------------------------------------------------------------------

  logic in_current;
  logic in_next;
  logic segment_bad;
  logic fields_bad;
  logic source_bad;

  assign in_current  = (header_sequence == current);
  assign in_next     = (sequence_less == current);
  assign segment_bad = !segments_present[segment];

  // A receive frame must also be for this rank and for one of its receive
  // steps.
  assign fields_bad = (header_dtype != context_dtype)
                    | (header_op != context_op)
                    | (header_exclusive != context_exclusive)
                    | (header_length != frame_length)
                    | (is_network & (header_destination != rank))
                    | (is_network & !step_receives);

  assign source_bad = is_network & ({1'b0, header_source} >= size);

  // --------------------------------------------------------------------------
  // Action
  // --------------------------------------------------------------------------

  action_t action;
  logic    item_live;

  // Work for a collective that is no longer current expands to nothing.
  assign item_live = active & !item_cancelled & (parity == current[0]);

  always_comb begin
    action     = ACTION_NONE;
    drop_cause = 4'd0;

    if (is_config) begin
      if (config_op == CONFIG_CONTEXT_WRITE) begin
        action = ACTION_CONTEXT_WRITE;
      end else begin
        action = ACTION_CONTEXT_READ;
      end

    end else if (is_internal) begin
      if (item_live) begin
        case (item_work)
          WORK_REPLAY: begin
            if (step_receives & record.own & (record.step == step) & !record.sending
                & !record.done & record_park) begin
              action = ACTION_REPLAY;
            end
          end
          WORK_RESEND: begin
            if (record.sending & (record.step == step)) begin
              action = ACTION_RESEND;
            end
          end
          WORK_RESEND_FINAL: begin
            if (record.sending & (record.step == step) & at_receive_count) begin
              action = ACTION_RESEND_FINAL;
            end
          end
          WORK_HOST_REPLAY, WORK_SERVICE: begin
            if (record.early) begin
              action = ACTION_HOST_REPLAY;
            end
          end
          default: begin
            action = ACTION_NONE;
          end
        endcase
      end

    end else begin
      action = ACTION_DROP;
      if (!engine_enable) begin
        drop_cause = DROP_DISABLED;
      end else if (malformed) begin
        drop_cause = DROP_MALFORMED;
      end else if (!active) begin
        drop_cause = DROP_INACTIVE;
      end else if (fields_bad) begin
        drop_cause = DROP_MISMATCH;
      end else if (source_bad) begin
        drop_cause = DROP_RANK;
      end else if (segment_bad) begin
        drop_cause = DROP_SEGMENT;
      end else if (!in_current & !in_next) begin
        drop_cause = DROP_SEQUENCE;
      end else if (is_host) begin
        if (record.own | record.early) begin
          drop_cause = DROP_STALE;
        end else if (in_current) begin
          action = ACTION_HOST_STORE;
        end else begin
          action = ACTION_HOST_EARLY;
        end
      end else if (in_current) begin
        if (record.sending | record.done | (step < record.step) | record_park) begin
          drop_cause = DROP_STALE;
        end else if ((step == record.step) & record.own) begin
          action = ACTION_COMBINE;
        end else begin
          action = ACTION_PARK;
        end
      end else if (record_park) begin
        drop_cause = DROP_STALE;
      end else begin
        action = ACTION_PARK;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries of the frame
  // --------------------------------------------------------------------------

  logic [2:0]            group_bits;
  logic [2:0]            beat_bits;
  logic [5:0]            region_unit;
  logic [ENTRY_BITS-1:0] group0_base;
  logic [ENTRY_BITS-1:0] park_base;
  logic [ENTRY_BITS-1:0] accumulator_entry;
  logic [ENTRY_BITS-1:0] own_entry;
  logic [ENTRY_BITS-1:0] park_entry;

  // Entry fields from the top: parity, segment, group, beat, offset
  assign group_bits  = slots_log2 - 3'd2;
  assign beat_bits   = (beats_log2 < 3'd2) ? 3'd2 : beats_log2;
  assign region_unit = ({3'b000, ({2'b00, parity} << segment_log2) | {1'b0, segment}}) << group_bits;

  assign group0_base = psum_base | ENTRY_BITS'(({4'b0000, region_unit} << beat_bits) << 2);
  assign park_base   = psum_base | ENTRY_BITS'(({4'b0000, region_unit | {3'b000, step[3:1]}} << beat_bits) << 2);

  assign accumulator_entry = group0_base;
  assign own_entry         = group0_base | ENTRY_BITS'(1);
  assign park_entry        = park_base | ENTRY_BITS'({1'b1, step[0]});

  // --------------------------------------------------------------------------
  // Slot template and outputs
  // --------------------------------------------------------------------------

  logic       split;
  logic       b_is_own;
  logic       pass_a_combine;
  logic [3:0] tx_step;
  logic [1:0] tx_partner;
  logic       host_outputs_tx;

  // A replayed final INT32 exclusive step needs park, accumulator and own,
  // one more than the two read ports, so it runs as two internal frames.
  assign split = (action == ACTION_REPLAY) & subtract & doubling & (step != '0) & final_step;

  // Where operand B is the own entry, C - X equals A, so the held prefix is
  // returned and own is read once.
  assign b_is_own       = !doubling | (!shifted & (step == '0));
  assign pass_a_combine = shifted & (step == '0);

  assign host_outputs_tx = send_at_zero & (doubling | (rank == '0));

  always_comb begin
    dtype       = context_dtype;
    op          = context_op;
    func        = FUNC_PASS_A;
    host_select = HOST_RESULT;
    a_from_bank = 1'b0;
    read0       = 1'b0;
    read0_entry = own_entry;
    read1       = 1'b0;
    read1_entry = accumulator_entry;
    write       = 1'b0;
    write_entry = accumulator_entry;
    to_tx       = 1'b0;
    to_host     = 1'b0;
    tx_step     = 4'd0;
    tx_partner  = PARTNER_ZERO;

    case (action)
      ACTION_PARK: begin
        write       = 1'b1;
        write_entry = park_entry;
      end

      ACTION_HOST_STORE, ACTION_HOST_EARLY: begin
        write       = 1'b1;
        write_entry = own_entry;
        if (action == ACTION_HOST_STORE) begin
          to_tx       = host_outputs_tx;
          to_host     = (rank == '0);
          host_select = context_exclusive ? HOST_ZERO : HOST_RESULT;
        end
      end

      ACTION_HOST_REPLAY: begin
        func        = FUNC_PASS_B;
        read1       = 1'b1;
        read1_entry = own_entry;
        to_tx       = host_outputs_tx;
        to_host     = (rank == '0);
        host_select = context_exclusive ? HOST_ZERO : HOST_RESULT;
      end

      ACTION_COMBINE, ACTION_REPLAY: begin
        func        = pass_a_combine ? FUNC_PASS_A : FUNC_COMBINE;
        read1       = !pass_a_combine;
        read1_entry = b_is_own ? own_entry : accumulator_entry;
        write       = 1'b1;
        write_entry = accumulator_entry;
        if (action == ACTION_REPLAY) begin
          a_from_bank = 1'b1;
          read0       = 1'b1;
          read0_entry = park_entry;
        end
        if (!split) begin
          tx_step     = doubling ? step_next[3:0] : 4'd0;
          tx_partner  = doubling ? PARTNER_NEXT : PARTNER_ZERO;
          to_tx       = doubling ? send_at_next : send_at_zero;
          to_host     = final_step;
        end

        // Host value of the final step. The subtract only comes with a
        // combine, because a replay there is split.
        if (!split & final_step) begin
          if (!context_exclusive) begin
            host_select = HOST_RESULT;
          end else if (subtract & !b_is_own) begin
            host_select = HOST_SUBTRACT;
            read0       = 1'b1;
            read0_entry = own_entry;
          end else if (shifted) begin
            host_select = HOST_RESULT;
          end else begin
            host_select = HOST_HELD;
          end
        end
      end

      ACTION_RESEND: begin
        func        = FUNC_PASS_B;
        read1       = 1'b1;
        read1_entry = (rank == '0) ? own_entry : accumulator_entry;
        tx_step     = step;
        tx_partner  = PARTNER_STEP;
        to_tx       = send_at_step;
      end

      ACTION_RESEND_FINAL: begin
        func        = FUNC_PASS_B;
        read1       = 1'b1;
        read1_entry = accumulator_entry;
        read0       = 1'b1;
        read0_entry = own_entry;
        host_select = HOST_SUBTRACT;
        tx_step     = step;
        tx_partner  = PARTNER_STEP;
        to_tx       = send_at_step;
        to_host     = 1'b1;
      end

      default: begin
        func = FUNC_PASS_A;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Record update
  // --------------------------------------------------------------------------

  record_t    record_new;
  logic       follow;
  logic [3:0] follow_work;
  logic [3:0] follow_step;
  logic       continue_valid;
  logic       continue_exists;
  logic [3:0] continue_step;

  always_comb begin
    record_new      = record;
    follow          = 1'b0;
    follow_work     = WORK_REPLAY;
    follow_step     = 4'd0;
    continue_valid  = 1'b0;
    continue_exists = 1'b0;
    continue_step   = 4'd0;

    case (action)
      ACTION_PARK: begin
        record_new.park = record.park | step_select;
      end

      ACTION_HOST_EARLY: begin
        record_new.early = 1'b1;
      end

      ACTION_HOST_STORE, ACTION_HOST_REPLAY: begin
        record_new.own   = 1'b1;
        record_new.early = 1'b0;
        if (rank == '0) begin
          continue_valid  = 1'b1;
          continue_exists = send_at_one;
          continue_step   = 4'd1;
        end else if (park_steps[record.step]) begin
          follow      = 1'b1;
          follow_work = WORK_REPLAY;
          follow_step = record.step;
        end
      end

      ACTION_COMBINE, ACTION_REPLAY: begin
        record_new.step = step_next[3:0];
        if (action == ACTION_REPLAY) begin
          record_new.park = record.park & ~step_select;
        end
        if (split) begin
          record_new.sending = 1'b1;
          follow             = 1'b1;
          follow_work        = WORK_RESEND_FINAL;
          follow_step        = step_next[3:0];
        end else if (final_step) begin
          continue_valid  = 1'b1;
          continue_exists = send_at_after;
          continue_step   = step_after[3:0];
        end else if (record_park_next) begin
          follow      = 1'b1;
          follow_work = WORK_REPLAY;
          follow_step = step_next[3:0];
        end
      end

      ACTION_RESEND: begin
        continue_valid  = 1'b1;
        continue_exists = send_at_next;
        continue_step   = step_next[3:0];
      end

      ACTION_RESEND_FINAL: begin
        continue_valid  = 1'b1;
        continue_exists = send_at_step & send_at_next;
        continue_step   = send_at_step ? step_next[3:0] : step;
      end

      default: begin
        record_new = record;
      end
    endcase

    // Next resend or segment done
    if (continue_valid) begin
      record_new.step = continue_step;
      if (continue_exists) begin
        record_new.sending = 1'b1;
        follow             = 1'b1;
        follow_work        = WORK_RESEND;
        follow_step        = continue_step;
      end else begin
        record_new.sending = 1'b0;
        record_new.done    = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  logic [3:0] segments_done;
  logic [3:0] segments_early;
  logic [3:0] segments_pending;
  logic       next_early;
  logic       next_pending;

  // The frame's own segment is done whenever the other terms of complete
  // hold, so it counts as done here and stays off the record update.
  for (genvar i = 0; i < 4; i++) begin : gen_segment
    assign segments_done[i]  = !segments_present[i] | (2'(i) == segment) | records[{parity, 2'(i)}].done;
    assign segments_early[i] = segments_present[i] & records[{!parity, 2'(i)}].early;
    assign segments_pending[i] = segments_present[i]
                               & (records[{!parity, 2'(i)}].early | (|records[{!parity, 2'(i)}].park));
  end

  assign complete   = continue_valid & !continue_exists & (&segments_done);
  assign next_early   = |segments_early;
  assign next_pending = |segments_pending;
  assign frame_sequence = current;

  // --------------------------------------------------------------------------
  // Work pushed
  // --------------------------------------------------------------------------

  // At most one item per frame, which the queue reservation relies on. A
  // completion starts the service of the new collective at segment 0. An
  // item that carries the service and has no follow-up of its own passes it
  // to the next segment.
  logic                 sweep_pass;
  logic [1:0]           push_segment;
  logic                 push_parity;
  logic [3:0]           push_work;
  logic [STEP_BITS-1:0] push_step;
  logic                 push_sweep;

  assign sweep_pass = is_internal & item_live & item_sweep & (segment != 2'd3) & segments_present[segment + 2'd1];

  always_comb begin
    push         = 1'b0;
    push_work    = follow_work;
    push_parity  = parity;
    push_segment = segment;
    push_step    = follow_step;
    push_sweep   = is_internal & item_sweep;
    if (complete) begin
      push         = next_early;
      push_work    = WORK_SERVICE;
      push_parity  = !parity;
      push_segment = 2'd0;
      push_step    = '0;
      push_sweep   = 1'b1;
    end else if (follow) begin
      push = 1'b1;
    end else if (sweep_pass) begin
      push         = 1'b1;
      push_work    = WORK_SERVICE;
      push_segment = segment + 2'd1;
      push_step    = '0;
    end
  end

  assign push_item = ITEM_BITS'({push_sweep, push_step, push_segment, push_parity, communicator, push_work});

  // --------------------------------------------------------------------------
  // Entry write-back
  // --------------------------------------------------------------------------

  // Records are written at fixed positions under the select. A part-select
  // at a computed position becomes a shift by a negative amount in a
  // netlist, which some simulators read as wholly out of range.
  always_comb begin
    context_data = entry;
    for (int i = 0; i < RECORDS; i++) begin
      if (record_select[i]) begin
        context_data[RECORD_BASE + RECORD_BITS*i +: RECORD_BITS] = record_new;
      end
    end
    if (complete) begin
      context_data[103:96] = current + 8'd1;
      for (int i = 0; i < 4; i++) begin
        if (parity) begin
          context_data[RECORD_BASE + RECORD_BITS*(i + 4) +: RECORD_BITS] = '0;
        end else begin
          context_data[RECORD_BASE + RECORD_BITS*i +: RECORD_BITS] = '0;
        end
      end
    end
    if (action == ACTION_CONTEXT_WRITE) begin
      context_data = {entry[255:96], config_words};
    end
  end

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------

  always_comb begin
    case (action)
      ACTION_PARK, ACTION_COMBINE, ACTION_REPLAY, ACTION_HOST_STORE, ACTION_HOST_EARLY,
      ACTION_HOST_REPLAY, ACTION_RESEND, ACTION_RESEND_FINAL: begin
        issue = 1'b1;
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  assign drop           = (action == ACTION_DROP);
  assign context_write  = issue | (action == ACTION_CONTEXT_WRITE);
  assign context_result = is_config;

  // Each segment waits from its first frame of the current collective
  // until it is done. Its age restarts on every host store, host replay,
  // combine and replay. A completion stops every segment, and restarts
  // those with stored or parked frames of the next collective.
  logic [3:0] segment_select;
  logic       segment_done;
  logic       segment_restart;

  assign segment_select = 4'(1) << segment;
  assign segment_done   = continue_valid & !continue_exists;

  always_comb begin
    case (action)
      ACTION_HOST_STORE, ACTION_HOST_REPLAY, ACTION_COMBINE, ACTION_REPLAY: begin
        segment_restart = !segment_done;
      end
      default: begin
        segment_restart = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (complete) begin
      wait_restart = segments_pending;
      wait_stop    = segments_present & ~segments_pending;
    end else begin
      wait_restart = segment_restart ? segment_select : 4'b0000;
      wait_stop    = segment_done ? segment_select : 4'b0000;
    end
  end

  assign wait_start = ((action == ACTION_PARK) & is_network & in_current) ? segment_select : 4'b0000;

  // --------------------------------------------------------------------------
  // Output header
  // --------------------------------------------------------------------------

  // Partners of every distance that a send can use are summed ahead, so
  // the decision and the schedule form only select among them.
  logic [RANK_BITS-1:0] distance_below;
  logic [RANK_BITS-1:0] distance_here;
  logic [RANK_BITS-1:0] distance_next;
  logic [RANK_BITS-1:0] map_rank;
  logic [RANK_BITS-1:0] partner_zero;
  logic [RANK_BITS-1:0] partner_below;
  logic [RANK_BITS-1:0] partner_here;
  logic [RANK_BITS-1:0] partner_above;
  logic [RANK_BITS-1:0] map_zero;
  logic [RANK_BITS-1:0] map_below;
  logic [RANK_BITS-1:0] map_here;
  logic [RANK_BITS-1:0] map_above;
  logic [RANK_BITS-1:0] partner_next;
  logic [RANK_BITS-1:0] partner_step;
  logic [RANK_BITS-1:0] map_next;
  logic [RANK_BITS-1:0] map_step;
  logic [RANK_BITS-1:0] destination;

  assign distance_below = (step == '0) ? RANK_BITS'(1) : (RANK_BITS'(1) << step_below);
  assign distance_here  = RANK_BITS'(1) << step;
  assign distance_next  = RANK_BITS'(1) << step_next;

  assign map_rank      = RANK_BITS'(prefix_sum(WORD_BITS'(map_base), WORD_BITS'(rank), 1'b0));
  assign partner_zero  = add_power(rank, RANK_BITS'(1));
  assign partner_below = add_power(rank, distance_below);
  assign partner_here  = add_power(rank, distance_here);
  assign partner_above = add_power(rank, distance_next);
  assign map_zero      = add_power(map_rank, RANK_BITS'(1));
  assign map_below     = add_power(map_rank, distance_below);
  assign map_here      = add_power(map_rank, distance_here);
  assign map_above     = add_power(map_rank, distance_next);

  // Sequential sends use distance 1, the shifted form 2^(k-1) and the W
  // form 2^k at step k.
  assign partner_next = !doubling ? partner_zero : (shifted ? partner_here : partner_above);
  assign partner_step = !doubling ? partner_zero : (shifted ? partner_below : partner_here);
  assign map_next     = !doubling ? map_zero : (shifted ? map_here : map_above);
  assign map_step     = !doubling ? map_zero : (shifted ? map_below : map_here);

  always_comb begin
    case (tx_partner)
      PARTNER_NEXT: begin
        destination = partner_next;
        map_index   = map_next;
      end
      PARTNER_STEP: begin
        destination = partner_step;
        map_index   = map_step;
      end
      default: begin
        destination = partner_zero;
        map_index   = map_zero;
      end
    endcase
    if (!to_tx) begin
      destination = '0;
    end
  end

  assign header_words[31:0]  = {1'b0, tx_step, rank, current, communicator, KIND_NETWORK};
  assign header_words[63:32] = {20'd0, context_exclusive, context_op, context_dtype, frame_length, segment};
  assign header_words[95:64] = {23'd0, destination};

endmodule
