Schedule unit timing at PC
==========================

After the float adder stages of run 08, every failing endpoint at SS lay in
the control units. The worst ran from the forward select of the PC
register through the entry select and the schedule decision into the 64
fresh flops.

.. code-block:: text

   worst slack max -144.1
   failing endpoints setup 391 hold 0

   u_schedule_unit.pc_forward -> u_schedule_unit.fresh[0]         -144.1
     pc_forward clock to Q                      69.4
     four buffers to the 256-bit entry select  352.1
     decision, 12 levels                       936.3
     buffer tree to the fresh bits, arrival   1189.5   required 1045.4

The RTL before the change was placed again with the current floorplan
scripts, so that both sides of the comparison below use one flow. That
run shows the same cone from ``pc_fresh``, and the wait tracker behind it.

.. code-block:: text

   worst slack max -148.7
   tns max -9863.2
   failing endpoints setup 118 hold 0

   u_schedule_unit.wait_touch_communicator[5] -> u_wait_tracker.runner[1]   -148.7
   u_schedule_unit.pc_fresh -> u_schedule_unit.fresh[10]                     -98.6
   u_schedule_unit.pc_fresh -> u_schedule_unit.writeback_data[252]           -60.7

1. Cause
--------

Each cone starts at one flop that selects a wide word: ``pc_forward`` and
``pc_first`` for the 256-bit entry, ``pc_fresh`` for its 160 dynamic bits,
``pc_valid``, ``pc_frame_start`` and ``frame_expand`` for the 256 data
bits of the issue slot, and the arbiter's grant for the 259 bits of the
beat ahead of the header checks. Before timing repair the placer drives
each of these nets through four or five levels of small buffers, at 250
to 650 ps. The decision behind the entry select then ran through a decode
of the record index, a priority encoder and compare for the receive count
and for every send distance, and an adder chain behind the late select of
the schedule form. Its clear of the fresh bit went through a 64-way decode
and a second buffer tree in the same cycle.

The wait tracker touched the kept pair, then computed the touched ages,
compared them, reordered the pair, computed the ages again and compared
them with the sample, two subtract and compare chains in series behind
the touch compare and the tick.

2. Fix
------

The behaviour at the ports and the rules of the specification, sections
2.3 and 6.4, are unchanged. The changes are listed below.

=====================  =================================================================
Unit                   Change
=====================  =================================================================
``schedule_unit``      The entry source is a one-hot select (write-back register, macro,
                       copy) registered a cycle ahead, one copy per 16 bits. Fresh is
                       folded into the selects of the dynamic part, and the copy holds
                       the entry as the decision saw it.
``schedule_unit``      The fresh flops take a decision's clear one cycle late, from the
                       write-back register's valid and index. An activation of that
                       communicator in the decision cycle cancels the clear. The beat
                       that enters PC in the decision cycle sees the clear through the
                       existing compare.
``schedule_unit``      The fresh and active lookups for the entering and the staying
                       beat are made before ``pc_load`` picks one, and each applies the
                       register write to its own bit only.
``schedule_unit``      The record select, the park bits of the step and of the next
                       step, and the sequence number less one are decoded from the beat
                       as it enters PC.
``schedule_unit``      Each 32-bit word of the slot data has its own copies of
                       ``pc_valid``, ``pc_frame_start`` and ``frame_expand``.
``schedule_decision``  Receives and sends are found as thresholds: a value reaches
                       2^e when it has a bit at e or above, with masks from the step.
                       The step count follows from the receives at the step before, at
                       and after the frame's step.
``schedule_decision``  Partners and rank-map indexes of every distance are summed ahead
                       as increments from the set bit, and the schedule form selects
                       among them. The other sums use the package's prefix adder.
``schedule_decision``  A completion no longer waits for the record update of its own
                       segment, which is done whenever the other terms hold.
``wait_tracker``       Touched ages are zero, so every order that the pair and the
                       sample can need is found from the flops for both counts, with and
                       without a tick. The touch compare and the tick only select. The
                       count plus one is kept in a register.
``operand_arbiter``    Each 32-bit word of the beat has its own copy of the grant.
=====================  =================================================================

The copies are kept as separate registers by the synthesis policy. The
pipeline model takes the delayed clear as the RTL does, with the pending
clear seen by the decision in between.

3. Result
---------

The table compares the placement of the RTL before and after the change,
both at 4 lanes with the same floorplan scripts.

=============================  ============  ============
Figure                         Before        After
=============================  ============  ============
Worst setup slack, ps          -148.7        +28.2
Total negative slack, ps       -9,863        0
Failing setup endpoints        118           0
Worst hold slack, ps           26.9          27.4
Synthesized cells              49,779        50,435
Synthesized registers          15,519        15,658
Placed cell area, um2          9,672         9,739
Final overflow, edges          220           252
Wire length, um                884,652       884,464
=============================  ============  ============

The control endpoint groups are listed below.

=====================================  ===========  ===========
Endpoint group                         Before, ps   After, ps
=====================================  ===========  ===========
``u_wait_tracker.runner``              -148.7       +49.1
``u_wait_tracker.best``                -148.0       +42.2
``fresh``                              -98.6        +407.5
``writeback_data``                     -60.7        +58.0
``u_work_queue.count``                 +19.2        +64.6
``slot``                               +22.9        +76.4
``pc_active``                          +93.4        +78.7
Entry selects (``select_macro``)       --           +82.4
``u_header_parser.ph_malformed``       +97.6        +156.0
=====================================  ===========  ===========

The worst path is now in the lanes, ``gen_lane[1].u_lane.ex1_host[0]`` to
``ex2_host[31]`` at +28.2. The worst control path runs from the best
waiter's stamp through its age and the compare with the sample into
``u_wait_tracker.best[14]``, 994 ps against 1,036 ps.

4. Checks
---------

The following were run on the changed RTL.

=======================================================  ====================================
Check                                                    Result
=======================================================  ====================================
Control bench, simulator, seeds 1 to 8, stalls 0 to 90%  32 runs passed
Control bench, Verilator, seeds 1 to 6                   6 runs passed
Top-level bench, ``--only design,bench``                 14 and 15 items passed
Mutants, ``--only mutants``                              90% (27 of 30), control 85% (17 of 20)
Protocol models, ``model/protocol/run.sh``               16 checks passed, 93 s the longest
Decision against the old one, all inputs, SAT            equal
Wait tracker and arbiter against the old ones            equal (induction)
Schedule unit against the old one, from reset            no difference in 8 cycles (BMC)
=======================================================  ====================================

On copies of the control bench, a delayed clear that ignores the
activation and a dynamic part that is not hidden while fresh both failed
every run. Without the compare for the beat that enters in the decision
cycle the bench still passed, because after an activation the first
writing decision is a register write or a frame with payload, so the
dynamic part that the next beat takes is zero either way. The pipeline
model fails that variant, and the one without the activation rule, in its
restart run.

5. Not checked
--------------

The RTL before the change synthesized with a full adder in the wait
tracker whose sum output drives nothing, and the placement check stops on
it as an endpoint without a constraint (``u_wait_tracker._4494_/SN``).
The before figures come from a copy of the flow in the build folder in
which that stop was turned into a message. The changed RTL passes the
check, but the fault depends on how synthesis maps the adders and can come
back. One mutant in the new wait tracker code survived (the sample's
order against a swapped runner stuck at 1), which needs a sample of age
zero. Clock tree, timing repair, routing, equivalence of the new netlist
and the 8-lane build were not run. The schedule unit's figures move by up
to 100 ps between placements, so the control margin of about 40 ps is not
a bound. Figures rest on the fakeram views, which are typical only, and
are estimates.
