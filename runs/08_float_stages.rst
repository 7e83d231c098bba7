Float adder stages and 10-entry output FIFOs
=============================================

The 4-lane RTL placed with 185 failing setup endpoints at SS, 125 of them
in the datapath. The worst ran from the lane control register through the
operand B forward mux into the FP32 alignment of EX1.

.. code-block:: text

   worst slack max -93.0
   tns max -7496.3
   failing endpoints setup 185 hold 0

   u_psum_store.lane_control[1] -> gen_lane[0].u_float_wide.ex1_small[15]   -93.0
   u_psum_store.lane_control[33] -> gen_lane[3].u_lane.ex1_value[9]         -45.5
   u_psum_store.lane_control[33] -> gen_lane[3].u_float_high.ex1_small[0]   -38.9

1. Cause
--------

EX1 held the forward mux, the magnitude compare, the exponent difference,
the swap and the alignment shift, about 780 ps of float work behind the
mux. Three things made it worse at placement than synthesis expected.
Every select that spans a word (forward selects, the BF16 operand move,
the swap order, the shift amount) is one net with 30 to 90 loads, and
before timing repair the placer drives each through chains of small
buffers, at 150 to 350 ps a net. Synthesis built the adders, compares and
the exclusive subtract as ripple chains. It also sizes every path to its
own aim, and that aim was relaxed by 36 to 57 ps in every run, because the
path from the core reset synchronizer to ``host_in_tready`` (and, in some
runs, the schedule unit) misses the clock. A trial synthesis with the port
output delays reduced, not kept, met the clock with 5 ps to spare and put
the datapath within 10 ps of zero slack at placement.

2. Fix
------

The float adder now runs as follows, with the latency and the forwarding
rules of the specification, section 6.3, unchanged.

=====  ============================================================================
Stage  Work
=====  ============================================================================
EX1    Forward mux, INT32 add, compare and result mux, float compare and exponent
       difference, order for min and max
EX2    Swap, alignment with sticky bit, add, float min and max pick, exclusive
       subtract
EX3    Leading-zero count, normalization, rounding, range checks, result selects
=====  ============================================================================

Other changes in the lanes, the store and the send unit:

* The carries of the INT32 add and compare, the float compares, the
  exponent differences, the EX2 add and the rounding increment are written
  as parallel prefix networks in the package.
* The store clears operand B when it is forwarded, so the lane ORs the
  forwarded value in, and the high half of the mux decodes its own selects.
* Float min and max keep both operands in the EX1 registers and make the
  pick in EX2, since a float result is forwarded only from EX3.
* The low BF16 half is moved inside the adder, with its order taken from
  the inputs beside the full compare.
* Each lane registers its own EX2 controls and decodes its EX3 selects into
  flops. The store registers its bank mux selects once per lane.
* Swap order, shift amount and the top sum bits have register copies, so
  no copy drives more than about 24 loads.
* The output FIFOs hold 10 entries. Their slot indexes wrap at the depth,
  the bypass select moved into the FIFO with a copy of the empty flag and
  read slot per 32 bits, and the credit count is picked late from
  precomputed values.

The credit loop of the specification, section 6.5, needs 9 entries at one
beat per cycle. At 4 lanes a beat takes two cycles, so 10 entries leave
room for a gap of 2 cycles with ``tready`` low at 8 lanes and more at 4.

3. Result
---------

The table compares the 4-lane placement before and after the change.

=============================  ============  ============
Figure                         Before        After
=============================  ============  ============
Worst setup slack, ps          -93.0         -144.1
Total negative slack, ps       -7,496        -16,035
Failing setup endpoints        185           391
Datapath failing endpoints     125           0
Datapath worst slack, ps       -93.0         +14.0
Worst hold slack, ps           34.6          26.6
Synthesized cells (4 lanes)    53,331        49,743
Synthesized cells (8 lanes)    65,332        63,471
Placed cell area, um2          10,898        9,696
Final overflow, edges          424           229
Wire length, um                949,875       887,022
=============================  ============  ============

The worst datapath endpoints of the final run are listed below.

==============================  ===========
Endpoint group                  Slack, ps
==============================  ===========
EX3 ``out_host``                +14.0
EX1 ``ex1_value`` (INT32 loop)  +17.4
EX2 ``ex2_sum``                 +27.4
Host FIFO credit                +36.4
EX3 ``out_inclusive``           +48.7
EX1 float registers             above +80
Store and bank macros           above +80
==============================  ===========

Every remaining failing endpoint lies in the schedule unit (390) or the
header parser (1). The worst are ``pc_forward`` to ``fresh[0]`` at -144.1,
``pc_forward`` to ``u_work_queue.items`` at -52.6 and ``writeback_data`` at
-51.5, ``u_psum_store.gen_halves.phase`` through ``slot_ready`` to
``pc_active`` at -47.0, ``wait_touch_communicator[5]`` to
``u_wait_tracker.runner`` at -18.6, and ``u_operand_arbiter.grant[0]`` to
``u_header_parser.ph_malformed`` at -22.1. The schedule unit's figures move
by up to 100 ps between runs of unchanged schedule RTL, and they set the
overall WNS and TNS above.

4. Not checked
--------------

The datapath worst slack is not stable. Over the last five synthesis runs,
each after a small RTL change, it was -31.1, -35.0, -56.6, -60.3 and
+14.0 ps, because synthesis trades
any slack above its relaxed aim for area. Margin after routing needs that
aim restored (the reset path to ``host_in_tready``) and a synthesis-only
setup margin, neither of which is in these files. Clock tree, timing
repair, routing and equivalence of the new netlist were not run. The unit
benches passed with 0 mismatches at 4 and 8 lanes (lane vectors of seeds 1
to 3, store, send unit with the full-stall count of 11), and the top-level
bench passed its 15 items at 4 lanes. Figures rest on the fakeram views,
which are typical only, and are estimates.
