// ============================================================================
// wait_tracker.sv
// Per-segment wait ages and oldest waiter scan
// ============================================================================

module wait_tracker
  import scan_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     tick,
  input  logic [3:0]               touch_restart,
  input  logic [3:0]               touch_start,
  input  logic [3:0]               touch_stop,
  input  logic [COMM_BITS-1:0]     touch_communicator,
  input  logic [COMMUNICATORS-1:0] active,

  output logic                     wait_valid,
  output logic [COMM_BITS-1:0]     wait_communicator,
  output logic [7:0]               wait_age
);

  localparam int SEGMENTS   = 4;
  localparam int STAMP_BITS = 9;
  localparam int AGE_LIMIT  = 255;

  // A waiter as the scan keeps it
  typedef struct packed {
    logic                  valid;
    logic [COMM_BITS-1:0]  communicator;
    logic [1:0]            segment;
    logic [STAMP_BITS-1:0] start;
    logic                  saturated;
  } waiter_t;

  // --------------------------------------------------------------------------
  // Tick count and start stamps
  // --------------------------------------------------------------------------

  // An age counts ticks while its segment waits, restarts on every step and
  // saturates at 255. Each segment keeps the tick count of its last restart
  // instead of a counter of its own. The stamp is one bit wider than the
  // age, and the scan marks saturation on every visit. A segment is visited
  // well within the 257 ticks that the extra bit allows, so the difference
  // cannot wrap.
  logic [STAMP_BITS-1:0] now;
  logic [STAMP_BITS-1:0] now_plus;
  logic [STAMP_BITS-1:0] now_next;
  logic [STAMP_BITS-1:0] start     [COMMUNICATORS][SEGMENTS];
  logic [SEGMENTS-1:0]   saturated [COMMUNICATORS];
  logic [SEGMENTS-1:0]   waiting   [COMMUNICATORS];

  // The count plus one is kept beside it, so the next count is a select
  // and no incrementer sits ahead of the age arithmetic.
  assign now_next = tick ? now_plus : now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now      <= '0;
      now_plus <= STAMP_BITS'(1);
    end else begin
      now      <= now_next;
      now_plus <= now_next + STAMP_BITS'(1);
    end
  end

  function automatic logic [7:0] age_of(input logic [STAMP_BITS-1:0] count,
                                        input logic [STAMP_BITS-1:0] stamp,
                                        input logic                  stamp_saturated);
    logic [STAMP_BITS-1:0] elapsed;
    elapsed = STAMP_BITS'(prefix_sum(WORD_BITS'(count), WORD_BITS'(~stamp), 1'b1));
    if (stamp_saturated || (elapsed >= STAMP_BITS'(AGE_LIMIT))) begin
      return 8'(AGE_LIMIT);
    end
    return elapsed[7:0];
  endfunction

  // Older wins, and the lower communicator number on equal ages
  function automatic logic older(input logic [7:0]           first_age,
                                 input logic [COMM_BITS-1:0] first_communicator,
                                 input logic [7:0]           second_age,
                                 input logic [COMM_BITS-1:0] second_communicator);
    return (first_age > second_age)
         | ((first_age == second_age) & (first_communicator < second_communicator));
  endfunction

  // --------------------------------------------------------------------------
  // Touches and changes
  // --------------------------------------------------------------------------

  // A touch is taken as a change one cycle after it arrives. That cycle
  // finds which starts count, and the touched communicator is known a cycle
  // before its stamps change. A start only counts for a segment that is
  // not waiting yet. The lookup sees the waiting flags as they stand after
  // the change of the same cycle. A touch of a communicator that is not
  // active is dropped.
  logic [SEGMENTS-1:0]  touch_waiting;
  logic [SEGMENTS-1:0]  touch_counted;
  logic [SEGMENTS-1:0]  touch_live;
  logic                 change_same;

  logic [SEGMENTS-1:0]  change_restart;
  logic [SEGMENTS-1:0]  change_start;
  logic [SEGMENTS-1:0]  change_stop;
  logic [SEGMENTS-1:0]  change_begin;
  logic [SEGMENTS-1:0]  change_mask;
  logic [COMM_BITS-1:0] change_communicator;
  logic                 change_any;

  assign touch_live  = {SEGMENTS{active[touch_communicator]}};
  assign change_same = (change_communicator == touch_communicator);

  assign touch_waiting = change_same ? ((waiting[touch_communicator] | change_begin) & ~change_stop)
                                     : waiting[touch_communicator];
  assign touch_counted = touch_start & ~touch_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_restart      <= '0;
      change_start        <= '0;
      change_stop         <= '0;
      change_communicator <= '0;
    end else begin
      change_restart      <= touch_restart & touch_live;
      change_start        <= touch_counted & touch_live;
      change_stop         <= touch_stop & touch_live;
      change_communicator <= touch_communicator;
    end
  end

  // A restart or counted start sets the age to zero, and a stop ends the
  // wait.
  assign change_begin = change_restart | change_start;
  assign change_mask  = change_begin | change_stop;
  assign change_any   = |change_mask;

  // Change of the previous cycle, against which the sample is checked
  logic [SEGMENTS-1:0]  change_previous_mask;
  logic [COMM_BITS-1:0] change_previous_communicator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_previous_mask         <= '0;
      change_previous_communicator <= '0;
    end else begin
      change_previous_mask         <= change_mask;
      change_previous_communicator <= change_communicator;
    end
  end

  // --------------------------------------------------------------------------
  // Group read
  // --------------------------------------------------------------------------

  // The read address is a register of its own. The scan reads the four
  // segments of one communicator per cycle, picks the oldest in the next
  // and compares it with the kept pair in the one after.
  logic [COMM_BITS-1:0]  read_index;
  logic [COMM_BITS-1:0]  sample_index;
  logic [STAMP_BITS-1:0] sample_start [SEGMENTS];
  logic [SEGMENTS-1:0]   sample_saturated;
  logic [SEGMENTS-1:0]   sample_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index       <= '0;
      sample_index     <= '0;
      sample_saturated <= '0;
      sample_waiting   <= '0;
    end else begin
      read_index       <= read_index + COMM_BITS'(1);
      sample_index     <= read_index;
      sample_saturated <= saturated[read_index];
      sample_waiting   <= waiting[read_index];
    end
  end

  always_ff @(posedge clk) begin
    sample_start <= start[read_index];
  end

  // --------------------------------------------------------------------------
  // Oldest segment of the sample
  // --------------------------------------------------------------------------

  // A segment changed since the read is stale and is left out. A change
  // restarts or stops its segment, so the segments left out are never
  // older than the oldest of the others.
  logic [SEGMENTS-1:0] sample_stale;
  logic [SEGMENTS-1:0] sample_marked;
  logic [SEGMENTS-1:0] candidate;
  logic [SEGMENTS-1:0] oldest;
  logic [7:0]          sample_age [2][SEGMENTS];

  assign sample_stale = ((change_communicator == sample_index) ? change_mask : '0)
                      | ((change_previous_communicator == sample_index) ? change_previous_mask : '0);

  assign candidate = sample_waiting & ~sample_stale & {SEGMENTS{active[sample_index]}};

  // Ages for both counts that the cycle can end with, the tick selecting
  // last. Segments of one communicator keep their order from one count to
  // the next, so the oldest is found from the present count alone.
  for (genvar s = 0; s < SEGMENTS; s++) begin : gen_sample_segment
    for (genvar n = 0; n < 2; n++) begin : gen_sample_count
      assign sample_age[n][s] = age_of((n == 1) ? now_plus : now, sample_start[s], sample_saturated[s]);
    end

    assign sample_marked[s] = sample_saturated[s]
                            | (tick ? (sample_age[1][s] == 8'(AGE_LIMIT)) : (sample_age[0][s] == 8'(AGE_LIMIT)));
  end

  // Every pair of segments is ordered at once, the lower segment first on
  // equal ages, and a segment is the oldest when it comes first in each of
  // its pairs.
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      oldest[s] = candidate[s];
      for (int other = 0; other < SEGMENTS; other++) begin
        if (other < s) begin
          oldest[s] = oldest[s] & !(candidate[other] & (sample_age[0][other] >= sample_age[0][s]));
        end else if (other > s) begin
          oldest[s] = oldest[s] & !(candidate[other] & (sample_age[0][other] > sample_age[0][s]));
        end
      end
    end
  end

  // Visit of the pick, with whether a stale segment was left out
  waiter_t visit;
  waiter_t visit_next;
  logic    visit_partial;

  always_comb begin
    visit_next              = '0;
    visit_next.valid        = |candidate;
    visit_next.communicator = sample_index;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (oldest[s]) begin
        visit_next.segment   = 2'(s);
        visit_next.start     = sample_start[s];
        visit_next.saturated = sample_marked[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit         <= '0;
      visit_partial <= 1'b0;
    end else begin
      visit         <= visit_next;
      visit_partial <= |sample_stale;
    end
  end

  // --------------------------------------------------------------------------
  // Oldest waiter scan
  // --------------------------------------------------------------------------

  // The scan keeps the oldest waiter and the runner-up, so when the oldest
  // steps or completes the runner-up takes over at once. Any other change
  // is found within one pass of 64 cycles.
  waiter_t best;
  waiter_t runner;
  waiter_t visit_live;
  waiter_t best_touched;
  waiter_t runner_touched;
  waiter_t best_held;
  waiter_t runner_held;
  waiter_t best_next;
  waiter_t runner_next;
  logic    visit_changed;
  logic    visit_whole;

  // Ages are compared as they stand after this cycle, as a changed stamp
  // is. A restarted stamp is the new count, so its age is zero. Every order
  // that the pair and the visit can need is found from the flops beside
  // the change compare, which then only selects among them. The orders are
  // found for both counts that the cycle can end with, and the tick, which
  // comes from the register file, selects last.
  logic       best_hit;
  logic       runner_hit;
  logic [1:0] visit_saturated;
  logic [1:0] runner_first_by_count;
  logic [1:0] visit_before_best_by_count;
  logic [1:0] visit_before_runner_by_count;

  assign best_hit   = (change_communicator == best.communicator) & change_mask[best.segment];
  assign runner_hit = (change_communicator == runner.communicator) & change_mask[runner.segment];

  for (genvar n = 0; n < 2; n++) begin : gen_count
    logic [STAMP_BITS-1:0] count;
    logic [7:0]            best_age;
    logic [7:0]            runner_age;
    logic [7:0]            visit_age;

    assign count      = (n == 1) ? now_plus : now;
    assign best_age   = age_of(count, best.start, best.saturated);
    assign runner_age = age_of(count, runner.start, runner.saturated);
    assign visit_age  = age_of(count, visit.start, visit.saturated);

    assign visit_saturated[n] = visit.saturated | (visit_age == 8'(AGE_LIMIT));

    always_comb begin
      case ({runner_hit, best_hit})
        2'b00:   runner_first_by_count[n] = older(runner_age, runner.communicator, best_age, best.communicator);
        2'b01:   runner_first_by_count[n] = older(runner_age, runner.communicator, 8'd0, best.communicator);
        2'b10:   runner_first_by_count[n] = older(8'd0, runner.communicator, best_age, best.communicator);
        default: runner_first_by_count[n] = older(8'd0, runner.communicator, 8'd0, best.communicator);
      endcase
    end

    assign visit_before_best_by_count[n]   = best_hit ? older(visit_age, visit.communicator, 8'd0, best.communicator)
                                                      : older(visit_age, visit.communicator, best_age, best.communicator);
    assign visit_before_runner_by_count[n] = runner_hit ? older(visit_age, visit.communicator, 8'd0, runner.communicator)
                                                        : older(visit_age, visit.communicator, runner_age, runner.communicator);
  end

  // Changes of the kept waiters' own segments. A kept waiter whose
  // communicator is stopped leaves the pair at once.
  always_comb begin
    best_touched         = best;
    runner_touched       = runner;
    best_touched.valid   = best.valid & active[best.communicator];
    runner_touched.valid = runner.valid & active[runner.communicator];
    if (best_hit) begin
      best_touched.valid     = best_touched.valid & change_begin[best.segment];
      best_touched.start     = now_next;
      best_touched.saturated = 1'b0;
    end
    if (runner_hit) begin
      runner_touched.valid     = runner_touched.valid & change_begin[runner.segment];
      runner_touched.start     = now_next;
      runner_touched.saturated = 1'b0;
    end
  end

  // Orders after the changes: runner before best, and the visit before
  // each of them
  logic runner_first;
  logic visit_before_best;
  logic visit_before_runner;

  assign runner_first        = tick ? runner_first_by_count[1] : runner_first_by_count[0];
  assign visit_before_best   = tick ? visit_before_best_by_count[1] : visit_before_best_by_count[0];
  assign visit_before_runner = tick ? visit_before_runner_by_count[1] : visit_before_runner_by_count[0];

  // A change of the visit's own segment in this cycle leaves it stale too
  assign visit_changed = change_any & (change_communicator == visit.communicator);
  assign visit_whole   = !visit_partial & !visit_changed;

  always_comb begin
    visit_live           = visit;
    visit_live.saturated = tick ? visit_saturated[1] : visit_saturated[0];
    if (visit_changed & change_mask[visit.segment]) begin
      visit_live.valid = 1'b0;
    end
  end

  // Order of the kept pair after the changes
  logic visit_before_best_held;
  logic visit_before_runner_held;

  always_comb begin
    best_held                = best_touched;
    runner_held              = runner_touched;
    visit_before_best_held   = visit_before_best;
    visit_before_runner_held = visit_before_runner;
    if (!best_touched.valid) begin
      best_held              = runner_touched;
      runner_held.valid      = 1'b0;
      visit_before_best_held = visit_before_runner;
    end else if (runner_touched.valid & runner_first) begin
      best_held                = runner_touched;
      runner_held              = best_touched;
      visit_before_best_held   = visit_before_runner;
      visit_before_runner_held = visit_before_best;
    end
  end

  // The visit refreshes a kept waiter or takes a place in the pair. A visit
  // that found no waiter drops its kept waiter only when no segment was
  // left out, since a segment left out can be a restarted wait.
  always_comb begin
    best_next   = best_held;
    runner_next = runner_held;
    if (best_held.valid & (visit.communicator == best_held.communicator)) begin
      if (visit_live.valid) begin
        best_next = visit_live;
      end else if (visit_whole) begin
        best_next         = runner_held;
        runner_next.valid = 1'b0;
      end
    end else if (runner_held.valid & (visit.communicator == runner_held.communicator)) begin
      if (visit_live.valid) begin
        runner_next = visit_live;
      end else if (visit_whole) begin
        runner_next.valid = 1'b0;
      end
    end else if (visit_live.valid) begin
      if (!best_held.valid | visit_before_best_held) begin
        best_next   = visit_live;
        runner_next = best_held;
      end else if (!runner_held.valid | visit_before_runner_held) begin
        runner_next = visit_live;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best   <= '0;
      runner <= '0;
    end else begin
      best   <= best_next;
      runner <= runner_next;
    end
  end

  // Status fields registered together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid        <= 1'b0;
      wait_communicator <= '0;
      wait_age          <= 8'd0;
    end else begin
      wait_valid        <= best.valid;
      wait_communicator <= best.communicator;
      wait_age          <= best.valid ? age_of(now, best.start, best.saturated) : 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Per-segment state
  // --------------------------------------------------------------------------

  // A stopped communicator stops waiting at once, and a stop wins over a
  // change in the same cycle.
  for (genvar c = 0; c < COMMUNICATORS; c++) begin : gen_communicator
    logic changed;
    logic visited;

    assign changed = (change_communicator == COMM_BITS'(c));
    assign visited = (sample_index == COMM_BITS'(c));

    always_ff @(posedge clk) begin
      for (int s = 0; s < SEGMENTS; s++) begin
        if (!rst_n) begin
          waiting[c][s]   <= 1'b0;
          saturated[c][s] <= 1'b0;
        end else if (!active[c]) begin
          waiting[c][s] <= 1'b0;
        end else if (changed & change_begin[s]) begin
          waiting[c][s]   <= 1'b1;
          saturated[c][s] <= 1'b0;
        end else if (changed & change_stop[s]) begin
          waiting[c][s] <= 1'b0;
        end else if (visited & !sample_stale[s]) begin
          saturated[c][s] <= sample_marked[s];
        end
      end
    end

    // A stamp counts only while its segment waits, so it has no reset.
    always_ff @(posedge clk) begin
      for (int s = 0; s < SEGMENTS; s++) begin
        if (changed & change_begin[s]) begin
          start[c][s] <= now_next;
        end
      end
    end
  end

endmodule
