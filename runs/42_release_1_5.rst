Release 1.5: per-segment waits and the scan enable in shift
===========================================================

Revision B's late flag missed two kinds of late steps, and ``scan_en`` was
timed in no mode. This run changes the base RTL, the shift constraints and
the ECO stage, and lays out all four configurations again.

1. Late steps that were not flagged
-----------------------------------

Two tests were added to revision B's late run from the specification before
the RTL changed, and one to the base's registers run. On the tracker of
release 1.4, which kept one start stamp per communicator, all three failed:

.. code-block:: text

   registers 719  cycle 173912: read of 0030 gave 80320004, expected 8032000d to 80320014
   late B0B       cycle 103798: read of 0008 gave 00000000, expected 00000008
   late B0B       cycle 104127: irq is 0, expected 1
   late B0C       cycle 104905: read of 0008 gave 00000004, expected 0000000c   (limit 18, 20 over)

Section 719 stalls segment 0 of a two-segment communicator while segment 1
combines a step every 192 cycles, and ``WAIT_STATUS`` must keep segment 0's
age. B0B is the 512-rank case: segment 1 steps once a tick while segment 0's
step-0 frame is withheld, at ``TICK_DIVIDER`` 63 and ``LATE_LIMIT`` 2. The
old tracker restarted the communicator's age at each of segment 1's
combines and never set ``LATE``. B0C makes 288 waits of a one-segment
communicator with a tick every cycle, each ended by its frame a set number
of cycles after its start, from every phase of the tracker's scan. The old
flag, which followed the scan's output alone, missed 82 of the 264 waits
above the limit, 81 of them shorter than one scan, and every wait one tick
over.

The base tracker now keeps a waiting flag, a 9-bit start stamp and a
saturation flag for each of the 256 segments, and its scan reads the four
segments of one communicator per cycle through a read address register of
its own. Revision B points that register at the communicator of each
decision that restarts or stops a segment and compares the ages of the
waits that the decision ends. A failure ends its waits through its cleared
active bit, without a change. The plan was reviewed before the RTL (design
review, W3 to W9). With the change the three tests pass, and so does the
rest of the testbench on all four configurations.

The state costs 2,112 flops and 9,484 cells: synthesis gives 62,652
cells (18,564 registers) against 53,168, and 9,807 um2 of cells against
8,469. In the outline fixed at RTL freeze that is a starting utilization of
53.3%, against 46%, listed in ``signoff/pending``. The floorplan and
utilization checks now report a miss that the list holds as open, and
still fail without the row:

.. code-block:: text

   FAIL starting utilization 53.3%, planned 46%
   floorplan check failed
   OPEN starting utilization 53.3%, planned 46%, listed as starting_utilization in signoff/pending
   floorplan check passed, 1 item open

2. The scan enable in shift
---------------------------

The shift constraints held ``scan_en`` at 1 by case analysis and the
functional ones at 0, so no path from it was timed. It now takes the
tester's window of 0.5 to 3 ns against both clocks in shift. Its pairs
across the clocks kept no bound with a false path (``constrained`` failed
on 18,735 endpoints), and the sign-off audit found no path for a bound
named through the port (``exceptions`` failed, section 4), while the timer
crashed when a bound named the port or its net with ``-through``. Every
path from ``scan_en`` now keeps a bound of half a shift period from the
tester's edge, named from the port. The
placement check now times each port that the functional mode holds in the
shift mode:

.. code-block:: text

   with the shift constraints of release 1.4 (scan_en held at 1):
   placement check: timing: ports held by case analysis and not timed in shift: 1, such as scan_en
   with the new ones:
   placement checks passed: 11 macros, 20788 endpoints, 1 ports timed in shift only

The hand-off now also writes shift-mode timing models, which alone carry
the ``scan_en`` arcs.

3. Revision B's change on the routed base
-----------------------------------------

The first compare of the ended ages sat behind the scan's age arithmetic
and missed setup by 367 ps once placed, and its repair took revision B to
505 instances. A threshold of the next count less the limit, registered a
cycle ahead, came over the tick's long path from the register file and
missed by 1.1 ns. The compare now takes a threshold from the registered
count and a flag of whether that cycle ticked, against each sampled stamp.
The ECO stage also placed every new cell in the square of the first cell's
unit, so a chain of inverters that the netlist update put between units
started beside the register file, 50 um from the tracker. It now starts
each cell of a unit in that unit's square and the cells between units in
rounds among their placed neighbours.

.. code-block:: text

   eco: 212 new cells
   eco: 160 new cells start in a spare square, 52 beside their neighbours
   eco: setup worst -77.9 on the routed change
   eco: setup repair changed 22 cells
   eco: setup worst 25.2 after the repair

4. Record
---------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 PIN_CPUS=0-7`` ran from a
clean checkout of commit 46e0b55 with an empty build folder. It rebuilt
the base from synthesis to GDS, both revisions and the grade, and ran the
sign-off command, the project's own checks, each revision's equivalence
proof and each revision's GDS layer comparison. The verdicts are below,
and ``runs/42_record_excerpt.txt`` holds the check lines of the log.

==========================  ============  =======  ==========  ==================================
Configuration               Verdict       Passed   Failed      Not applicable
==========================  ============  =======  ==========  ==================================
scan_engine                 SIGNOFF FAIL  28       exceptions  frozen, antenna, rebuilt, levels,
                                                               record
scan_engine_eco_a           SIGNOFF FAIL  28       exceptions  antenna, rebuilt, levels, faults,
                                                               record
scan_engine_eco_b           SIGNOFF FAIL  28       exceptions  antenna, rebuilt, levels, faults,
                                                               record
scan_engine_1ghz            SIGNOFF FAIL  27       exceptions  frozen, antenna, rebuilt, levels,
                                                               faults, record
==========================  ============  =======  ==========  ==================================

``record`` writes the figures in this mode and compares none. The own
checks passed on all four layouts but for the starting utilization, which
they report as open, both revisions' final netlists were proved equal to
their patched RTL, and revision A's GDS differs from the base's in 10 of 45
layers, M2 to M6 and V1 to V5. Revision B's differs in 24, front-end layers
among them, as an all-layer change may. The make target ended with exit 2,
for the four sign-off failures.

Each configuration failed the same item of ``exceptions``: the sign-off
audit counted no path for the two bounds named through the ``scan_en``
port, although the timer applied them, since every setup check passed with
the ports' window. Commit ef99d86 names the bounds from the port. On the
base and the grade rebuilt from that commit, ``signoff run --only
exceptions,constrained,sdc,slack,clocks`` gave:

.. code-block:: text

   scan_engine at ef99d86
   PASS  slack        36 of 36 items passed, 515 s
   PASS  exceptions   3 of 3 items passed, 1600 s
   PASS  clocks       16 of 16 items passed, 1601 s
   PASS  constrained  19 of 19 items passed, 1601 s
   PASS  sdc          21 of 21 items passed, 1603 s

   scan_engine_1ghz at ef99d86
   PASS  slack        36 of 36 items passed, 452 s
   PASS  clocks       16 of 16 items passed, 1420 s
   PASS  exceptions   3 of 3 items passed, 1420 s
   PASS  constrained  19 of 19 items passed, 1420 s
   PASS  sdc          21 of 21 items passed, 1422 s

The shift constraints only report in the flow, and the base's final report
gives the same worst setup and hold (+62.2 and +2.4 ps on the flow's
extraction) before and after that commit. No record of the whole release
was run at that commit.

5. Results
----------

The table compares the four configurations of the record with those of
release 1.4 (run 41), in ps where not stated.

==========================  =========  =========  =========  =========  =========  =========  =========  =========
Figure                      Base 1.4   Base 1.5   A 1.4      A 1.5      B 1.4      B 1.5      Grade 1.4  Grade 1.5
==========================  =========  =========  =========  =========  =========  =========  =========  =========
Setup at SS                 +75.7      +62.7      +74.9      +21.7      +49.0      +25.4      +39.8      +36.3
Hold at FF                  +4.6       +1.5       +4.7       +1.9       +4.8       +2.3       +3.8       +3.7
Timed endpoints             70,068     97,599     70,072     97,603     70,100     97,744     70,068     97,605
Power at SS, mW             82.98      85.68      82.99      85.69      83.00      85.78      91.83      94.85
Synthesized cells           53,168     62,652     52,609     63,056     52,675     63,103     52,964     62,525
Cell area, um2              10,718     12,255     10,718     12,255     10,728     12,286     10,698     12,403
Instances added + moved     (base)     (base)     0 + 0      0 + 0      81 + 0     212 + 0    (no ECO)   (no ECO)
==========================  =========  =========  =========  =========  =========  =========  =========  =========

With ``scan_en`` free in shift, that mode now times the functional paths
and the enable's tree as well, so the timed endpoints rose by about 27,500.
The worst shift setup path of each configuration runs from ``scan_en`` to a
clock gate under the half-period bound, with +381.5 ps on the base.
Functional hold at FF fell to +1.5 ps on the base, still met, and the power
rose by 2.70 mW with the tracker's 2,112 more flops. Revision A's metal-only
change keeps +21.7 ps of setup, below the +30 ps that the flow keeps for
repair, and its grant cone 101.1 ps on the layout tool's extraction against
181.9 ps on the release 1.4 base. The cause was not analysed. Revision B adds 212
instances of the 300 and removes 11, and its GDS differs in 24 layers, as
an all-layer change may.


6. Not run
----------

``.ci/run`` with an empty home folder passed on one core at commit
ca90680, in 46 minutes while other runs shared the machine. A record of the
whole release at commit ef99d86, a release run, ``make handoff`` (with its
new shift-mode models) and ``make measure`` (hold buffers, chain links)
were not run, so the hand-off views of release 1.5 and their agreement
with sign-off are not established.
