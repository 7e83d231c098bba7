// ============================================================================
// wait_tracker.sv
// Per-communicator wait ages and oldest waiter scan
// ============================================================================

module wait_tracker
  import scan_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     tick,
  input  logic                     touch_restart,
  input  logic                     touch_start,
  input  logic                     touch_stop,
  input  logic [COMM_BITS-1:0]     touch_communicator,
  input  logic [COMMUNICATORS-1:0] active,

  output logic                     wait_valid,
  output logic [COMM_BITS-1:0]     wait_communicator,
  output logic [7:0]               wait_age
);

  localparam int STAMP_BITS = 9;
  localparam int AGE_LIMIT  = 255;

  // A waiter as the scan keeps it
  typedef struct packed {
    logic                  valid;
    logic [COMM_BITS-1:0]  communicator;
    logic [STAMP_BITS-1:0] start;
    logic                  saturated;
  } waiter_t;

  // --------------------------------------------------------------------------
  // Tick count and start stamps
  // --------------------------------------------------------------------------

  // An age counts ticks while its communicator has an unfinished collective,
  // restarts on every step and saturates at 255. Each communicator keeps the
  // tick count of its last restart instead of a counter of its own. The
  // stamp is one bit wider than the age, and the scan marks saturation on
  // every visit. At most 64 ticks pass between two visits, so the difference
  // cannot wrap.
  logic [STAMP_BITS-1:0]    now;
  logic [STAMP_BITS-1:0]    now_plus;
  logic [STAMP_BITS-1:0]    now_next;
  logic [STAMP_BITS-1:0]    start [COMMUNICATORS];
  logic [COMMUNICATORS-1:0] saturated;
  logic [COMMUNICATORS-1:0] waiting;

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
  // Touches
  // --------------------------------------------------------------------------

  // A start only counts for a communicator that is not waiting yet. A
  // restart or counted start sets the age to zero, and a stop ends the wait.
  logic touch;
  logic touch_waiting;

  assign touch_waiting = touch_restart | (touch_start & !waiting[touch_communicator]);
  assign touch         = touch_waiting | touch_stop;

  // Touch of the previous cycle, against which the sample is checked
  logic                 touch_previous;
  logic [COMM_BITS-1:0] touch_previous_communicator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touch_previous              <= 1'b0;
      touch_previous_communicator <= '0;
    end else begin
      touch_previous              <= touch;
      touch_previous_communicator <= touch_communicator;
    end
  end

  // --------------------------------------------------------------------------
  // Oldest waiter scan
  // --------------------------------------------------------------------------

  // One communicator is sampled per cycle and compared in the next. The scan
  // keeps the oldest waiter and the runner-up, so when the oldest steps or
  // completes the runner-up takes over at once. Any other change is found
  // within one pass of 64 cycles.
  logic [COMM_BITS-1:0]  scan_index;
  logic [COMM_BITS-1:0]  sample_index;
  logic [STAMP_BITS-1:0] sample_start;
  logic                  sample_saturated;
  logic                  sample_waiting;
  logic                  sample_fresh;
  waiter_t               visit;
  waiter_t               best;
  waiter_t               runner;
  waiter_t               best_touched;
  waiter_t               runner_touched;
  waiter_t               best_held;
  waiter_t               runner_held;
  waiter_t               best_next;
  waiter_t               runner_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_index       <= '0;
      sample_index     <= '0;
      sample_saturated <= 1'b0;
      sample_waiting   <= 1'b0;
    end else begin
      scan_index       <= scan_index + COMM_BITS'(1);
      sample_index     <= scan_index;
      sample_saturated <= saturated[scan_index];
      sample_waiting   <= waiting[scan_index];
    end
  end

  always_ff @(posedge clk) begin
    sample_start <= start[scan_index];
  end

  // A sample whose communicator was touched since is stale and is skipped.
  assign sample_fresh = !(touch & (touch_communicator == sample_index))
                      & !(touch_previous & (touch_previous_communicator == sample_index));

  assign visit.valid        = sample_waiting & active[sample_index];
  assign visit.communicator = sample_index;
  assign visit.start        = sample_start;

  // Ages are compared as they stand after this cycle, as a touched stamp
  // is. A touched stamp is the new count, so its age is zero. Every order
  // that the pair and the sample can need is found from the flops beside
  // the touch compare, which then only selects among them. The orders are
  // found for both counts that the cycle can end with, and the tick, which
  // comes from the register file, selects last.
  logic       best_hit;
  logic       runner_hit;
  logic [1:0] visit_saturated;
  logic [1:0] runner_first_by_count;
  logic [1:0] visit_before_best_by_count;
  logic [1:0] visit_before_runner_by_count;

  assign best_hit   = touch & (touch_communicator == best.communicator);
  assign runner_hit = touch & (touch_communicator == runner.communicator);

  for (genvar n = 0; n < 2; n++) begin : gen_count
    logic [STAMP_BITS-1:0] count;
    logic [7:0]            best_age;
    logic [7:0]            runner_age;
    logic [7:0]            visit_age;

    assign count      = (n == 1) ? now_plus : now;
    assign best_age   = age_of(count, best.start, best.saturated);
    assign runner_age = age_of(count, runner.start, runner.saturated);
    assign visit_age  = age_of(count, sample_start, sample_saturated);

    assign visit_saturated[n] = sample_saturated | (visit_age == 8'(AGE_LIMIT));

    always_comb begin
      case ({runner_hit, best_hit})
        2'b00:   runner_first_by_count[n] = older(runner_age, runner.communicator, best_age, best.communicator);
        2'b01:   runner_first_by_count[n] = older(runner_age, runner.communicator, 8'd0, best.communicator);
        2'b10:   runner_first_by_count[n] = older(8'd0, runner.communicator, best_age, best.communicator);
        default: runner_first_by_count[n] = older(8'd0, runner.communicator, 8'd0, best.communicator);
      endcase
    end

    assign visit_before_best_by_count[n]   = best_hit ? older(visit_age, sample_index, 8'd0, best.communicator)
                                                      : older(visit_age, sample_index, best_age, best.communicator);
    assign visit_before_runner_by_count[n] = runner_hit ? older(visit_age, sample_index, 8'd0, runner.communicator)
                                                        : older(visit_age, sample_index, runner_age, runner.communicator);
  end

  // Touches of the kept waiters
  always_comb begin
    best_touched   = best;
    runner_touched = runner;
    if (best_hit) begin
      best_touched.valid     = best.valid & touch_waiting;
      best_touched.start     = now_next;
      best_touched.saturated = 1'b0;
    end
    if (runner_hit) begin
      runner_touched.valid     = runner.valid & touch_waiting;
      runner_touched.start     = now_next;
      runner_touched.saturated = 1'b0;
    end
  end

  // Orders after the touches: runner before best, and the sample before
  // each of them
  logic runner_first;
  logic visit_before_best;
  logic visit_before_runner;

  assign visit.saturated     = tick ? visit_saturated[1] : visit_saturated[0];
  assign runner_first        = tick ? runner_first_by_count[1] : runner_first_by_count[0];
  assign visit_before_best   = tick ? visit_before_best_by_count[1] : visit_before_best_by_count[0];
  assign visit_before_runner = tick ? visit_before_runner_by_count[1] : visit_before_runner_by_count[0];

  // Order of the kept pair after the touches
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

  // The sample refreshes a kept waiter or takes a place in the pair
  always_comb begin
    best_next   = best_held;
    runner_next = runner_held;
    if (sample_fresh) begin
      if (best_held.valid & (sample_index == best_held.communicator)) begin
        if (!visit.valid) begin
          best_next         = runner_held;
          runner_next.valid = 1'b0;
        end else begin
          best_next = visit;
        end
      end else if (runner_held.valid & (sample_index == runner_held.communicator)) begin
        runner_next = visit;
      end else if (visit.valid) begin
        if (!best_held.valid | visit_before_best_held) begin
          best_next   = visit;
          runner_next = best_held;
        end else if (!runner_held.valid | visit_before_runner_held) begin
          runner_next = visit;
        end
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
  // Per-communicator state
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < COMMUNICATORS; c++) begin : gen_communicator
    logic touched;
    logic visited;

    assign touched = touch & (touch_communicator == COMM_BITS'(c));
    assign visited = sample_fresh & (sample_index == COMM_BITS'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[c]   <= 1'b0;
        saturated[c] <= 1'b0;
      end else if (touched) begin
        waiting[c]   <= touch_waiting;
        saturated[c] <= 1'b0;
      end else begin
        if (!active[c]) begin
          waiting[c] <= 1'b0;
        end
        if (visited) begin
          saturated[c] <= visit.saturated;
        end
      end
    end

    // A stamp counts only while its communicator waits, so it has no reset.
    always_ff @(posedge clk) begin
      if (touched) begin
        start[c] <= now_next;
      end
    end
  end

endmodule
