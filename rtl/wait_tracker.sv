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
  logic [STAMP_BITS-1:0]    now_next;
  logic [STAMP_BITS-1:0]    start [COMMUNICATORS];
  logic [COMMUNICATORS-1:0] saturated;
  logic [COMMUNICATORS-1:0] waiting;

  assign now_next = tick ? now + STAMP_BITS'(1) : now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now_next;
    end
  end

  function automatic logic [7:0] age_of(input logic [STAMP_BITS-1:0] count,
                                        input logic [STAMP_BITS-1:0] stamp,
                                        input logic                  stamp_saturated);
    logic [STAMP_BITS-1:0] elapsed;
    elapsed = count - stamp;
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
  assign visit.saturated    = sample_saturated
                            | (age_of(now_next, sample_start, sample_saturated) == 8'(AGE_LIMIT));

  // Touches of the kept waiters
  always_comb begin
    best_touched   = best;
    runner_touched = runner;
    if (touch & (touch_communicator == best.communicator)) begin
      best_touched.valid     = best.valid & touch_waiting;
      best_touched.start     = now_next;
      best_touched.saturated = 1'b0;
    end
    if (touch & (touch_communicator == runner.communicator)) begin
      runner_touched.valid     = runner.valid & touch_waiting;
      runner_touched.start     = now_next;
      runner_touched.saturated = 1'b0;
    end
  end

  // Order of the kept pair after the touches
  always_comb begin
    best_held   = best_touched;
    runner_held = runner_touched;
    if (!best_touched.valid) begin
      best_held         = runner_touched;
      runner_held.valid = 1'b0;
    end else if (runner_touched.valid
                 & older(age_of(now_next, runner_touched.start, runner_touched.saturated),
                         runner_touched.communicator,
                         age_of(now_next, best_touched.start, best_touched.saturated),
                         best_touched.communicator)) begin
      best_held   = runner_touched;
      runner_held = best_touched;
    end
  end

  // The sample refreshes a kept waiter or takes a place in the pair. Ages
  // are compared as they stand after this cycle, as a touched stamp is.
  logic [7:0] visit_age;
  logic [7:0] best_held_age;
  logic [7:0] runner_held_age;

  assign visit_age       = age_of(now_next, visit.start, visit.saturated);
  assign best_held_age   = age_of(now_next, best_held.start, best_held.saturated);
  assign runner_held_age = age_of(now_next, runner_held.start, runner_held.saturated);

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
        if (!best_held.valid
            | older(visit_age, sample_index, best_held_age, best_held.communicator)) begin
          best_next   = visit;
          runner_next = best_held;
        end else if (!runner_held.valid
                     | older(visit_age, sample_index, runner_held_age, runner_held.communicator)) begin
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
