Starting utilization: three attempts
====================================

Requirement 5 sets a starting utilization of 46%, and the project's check
passes from 45 to 47%. The release 1.5 base synthesizes to 62,652 cells and
9,807 um2, 53.3% of the 18,410 um2 that the outline fixed at RTL freeze
leaves free of macros, halos and pin channels. 47% allows 8,652 um2. This
run made three attempts at that figure by trial synthesis, each measured by
the floorplan check on the placed release 1.5 DEF, with 4 threads. No
layout was run, and none of the attempts was adopted.

1. Where the area is
--------------------

The 18,564 flops take 5,413 um2, 55% of the cell area, and 8,262 of the
13,302 inverters sit on a flop's inverted output. Every ASAP7 flop with a
scan twin has only that output. The largest modules are listed below.

==========================  ===========  ==================
Module                      Area (um2)   Of which flops
==========================  ===========  ==================
Wait tracker                1,851        872
Output FIFO, transmit       790          773
Output FIFO, host result    790          775
Schedule unit, own logic    789          428
Partial-sum store, logic    785          223
==========================  ===========  ==================

2. Attempt 1: synthesis settings
--------------------------------

The RTL was left as it is and only the synthesis settings changed: an area
goal, higher effort, more tries, and the register rules. The settings and
their log lines stand in ``tools/logs/utilization_attempts.txt``. The best
setting that the equivalence proof can follow, the area goal at the highest
effort, gives 61,015 cells and 9,740 um2:

.. code-block:: text

   free area 18410 um2, synthesized cells 9740 um2: starting utilization 52.9%

Even with the clock relaxed to 5 ns the area falls only to 9,703 um2, so
the logic is near its floor. Letting synthesis merge registers saves
158 um2 (52.4%), but the equivalence proof, the sign-off RTL comparison and
the ECO scripts pair registers by name and polarity, so the flow keeps
them. Most of those 350 registers are deliberate copies that cut fan-out.

3. Attempt 2: the wait tracker's stamps
---------------------------------------

Each of the 256 nine-bit start stamps loads through a clock gate of its own
instead of through a hold select in front of every bit. Names, widths and
outputs stay, and revision B's pointed read is unchanged. The tracker falls
from 1,851 to 1,469 um2 and its inverters from 3,131 to 804:

.. code-block:: text

   free area 18410 um2, synthesized cells 9466 um2: starting utilization 51.4%

The change adds 256 clock gates for the tree to balance. Storage that
rotates past a fixed read point instead of a 64-way read was also built and
gave 9,545 um2 (51.8%), since every bit then selects between its neighbour
and new data, and it would break revision B's pointed read and the proof's
pairing by name. Both were simulated against the release module, five
random runs of 50,000 cycles each without a mismatch, which is not a proof.

4. Attempt 3: output FIFO depth at 4 lanes
------------------------------------------

Specification section 6.5 derives 9 entries at 8 lanes: the credit loop
and one entry to ride through single cycles with ``tready`` low. At 4 lanes
the loop holds at most 6 entries, so the same rule gives 7:

.. code-block:: text

   free area 18410 um2, synthesized cells 9249 um2: starting utilization 50.2%

Each entry is 258 bits, about 80 um2, and only 3 entries of each FIFO can
go. A held output would stop issue after 8 beats instead of 11. The send
unit's own testbench could not check it, since it fails on the release RTL
itself (section 6).

5. Together
-----------

The attempts change different modules and add up. The table gives the
best figure of each.

=================================  ========  ==========  ============  ==============
Change                             Cells     Area (um2)  Utilization   Short of 47%
=================================  ========  ==========  ============  ==============
Release 1.5                        62,652    9,807       53.3%         1,155 um2
1, area-directed synthesis         61,015    9,740       52.9%         1,088 um2
2, clock-gated stamps              57,891    9,466       51.4%         814 um2
3, 7-entry FIFOs at 4 lanes        60,662    9,249       50.2%         597 um2
1, 2 and 3                         54,305    8,858       48.1%         206 um2
1, 2 and 6-entry FIFOs             53,330    8,651       47.0%         none (1.7 um2)
=================================  ========  ==========  ============  ==============

Only the last row passes, and only by going below the specification's own
depth rule: 6 entries stall issue at any single cycle with ``tready`` low,
with no slack left in synthesis's clock estimate and 1.7 um2 of margin. It
is not a sound fix. The common cause of the miss is the register count that
the function fixes: 2,816 flops of per-segment wait state that requirement
9 needs, and 258-bit FIFO entries. Adopting any of these would be a new
base stepping with every configuration laid out and signed off again, for a
target that it would still miss, so the design stays at 53.3% and the miss
is listed with the best figure, 48.1%, in ``signoff/pending``.

6. Not run or failed
--------------------

No layout, clock tree, equivalence proof, top-level testbench or sign-off
was run on any variant, and nothing was synthesized at 8 lanes. The timing
figures are synthesis's estimates. The send unit's unit testbench lacks the
skid buffer in its file list, and with it fails on the release RTL at its
header latency check and then times out. No target runs it, nor the unit
testbenches of the port, which did not finish in 20 minutes, of the bus
bridge and of the control outputs, which pass.
