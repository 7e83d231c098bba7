Release 1.5 sign-off runs
=========================

Release 1.5 was recorded as a whole at the commit that names the shift
bounds from the ``scan_en`` port, and released at a later commit that adds
one test and changes the hand-off rules and documents. This run also
tests revision B's end compare with ticks slower than the clock, traces
revision A's grant cone on the new base, mends the hand-off's shift-mode
models and measures the base.

1. Record
---------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 PIN_CPUS=0-7`` ran from a
clean checkout of commit 0f963b2 with an empty build folder. It rebuilt the
base from synthesis to GDS, both revisions and the grade, and ran the
sign-off command, the project's own checks, each revision's equivalence
proof and each revision's GDS layer comparison, in 41 minutes for the
four layouts and 2 hours 50 minutes in all. The verdicts are below, and
``runs/43_record_excerpt.txt`` holds the check lines of the log.

==========================  ============  =======  ==================================
Configuration               Verdict       Passed   Not applicable
==========================  ============  =======  ==================================
scan_engine                 SIGNOFF PASS  29       frozen, antenna, rebuilt, levels,
                                                   record
scan_engine_eco_a           SIGNOFF PASS  29       antenna, rebuilt, levels, faults,
                                                   record
scan_engine_eco_b           SIGNOFF PASS  29       antenna, rebuilt, levels, faults,
                                                   record
scan_engine_1ghz            SIGNOFF PASS  28       frozen, antenna, rebuilt, levels,
                                                   faults, record
==========================  ============  =======  ==================================

``record`` writes the figures in this mode and compares none. Every figure
of the four configurations equals that of run 42 but the excepted
endpoints, which rose from about 37,800 to 56,600, since the bounds from
the ``scan_en`` port cover its whole fanout. The own checks passed on all
four layouts but for the starting utilization, which they report as open
(``signoff/pending``), both revisions' final netlists were proved equal to
their patched RTL, and revision A's GDS differs from the base's in 10 of 45
layers, M2 to M6 and V1 to V5. Revision B's differs in 24, as an all-layer
change may.

2. Revision B's end compare with ticks slower than the clock
-------------------------------------------------------------

Section B0C of the late run tests the end compare at the exact limit with a
tick in every cycle, where the cycle that takes the ending change always
ticks. Section B0D, added to the revision's testbench from the
specification (section 13.3), ends 233 waits by a decision at an age equal
to ``LATE_LIMIT`` or one tick over, with ticks slower than the clock. The
testbench finds the tick's phase from ``TIMESTAMP`` reads, confirms it with
six more reads at other phases, and starts and ends each wait at a chosen
phase. Half of the waits end with the segment done (two ranks) and half
with a restart by the step-0 frame (four ranks). The table gives the cases
by divider.

================  ===========================  ==========  ==================  ======================
``TICK_DIVIDER``  Waits (at limit / one over)  Limits      End phases          Ended before / after
                                                                               the scan's visit
================  ===========================  ==========  ==================  ======================
1                 24 (12 / 12)                 5 to 63     0, 1                9 / 15
2                 36 (18 / 18)                 4 to 63     0 to 2              8 / 28
3                 48 (24 / 24)                 3 to 63     0 to 3              7 / 41
15                62 (29 / 33)                 0 to 63     9 phases            15 / 47
63                63 (30 / 33)                 0 to 63     9 phases            1 / 62
================  ===========================  ==========  ==================  ======================

Phase 0 is the tick cycle. The shortest wait that the testbench can build
is 8 cycles, so the lowest limits at dividers 1 to 3 are 5, 4 and 3. At
divider 63 the scan and the tick both repeat every 64 cycles, so only one
wait ended before the scan reached it. Each divider holds 5 to 14 waits
whose expected flag would flip if the tick of the ending cycle were left
out, a tick in the starting cycle were counted, or the tick were one cycle
early or late. Every wait passes, and the revision's testbench passes 16 of
16 runs, the base's 15 of 15. The late run takes 370 us of simulated time
against 187 us before.

The section was seen to fail on a mutant of the compare that ignores
whether the cycle that takes the change ticked (``ticked`` left out of the
term for an age exactly at the threshold), while B0C, with a tick every
cycle, passes on it:

.. code-block:: text

   [167869] step 00000b0d
   ERROR  cycle 170181: read of 0008 gave 0000000c, expected 00000004 under mask ffffffff
   ERROR  cycle 170207: irq is 1, expected 0
   FAIL  bench        15 of 16 items passed, 38 s

The documents do not say from which cycle ``TIMESTAMP`` shows a tick, nor
fix the bridge's read latency, so the testbench takes the tick as shown
from the cycle after it and a read as returning the register after the
edge at which its request issues. Nor do they say whether a segment's
being done after its last send is taken with its combine or later; the
testbench takes it with the combine. Every case that would flip under a
tick one cycle off, or a stop taken 1 to 5 cycles later, passed. A first
version of the section failed 8 waits at divider 2: a read whose address
phase came in the first fabric cycle after the previous transfer raised
its request one fabric cycle later than the testbench's model of the
bridge. The reads that measure the phase now leave two idle fabric cycles.
The exact-edge ``WAIT_STATUS`` reads of registers section 71D rest on the
same model and were not checked for that case.

3. Revision A's grant cone on the 1.5 base
------------------------------------------

Revision A's worst setup path at SS (+21.7 ps) is the grant cone itself,
from ``u_psum_store.ex2_address[6]`` to ``data_grant[3][3]`` of the operand
arbiter, and the cone to ``grant[3]`` keeps 101.1 ps on the layout tool's
extraction against 248.0 ps on the base. Both paths share the base logic up
to the inverter ``_5920_``, at 869.3 ps. The table gives the two paths from
there to the grant register, in ps at SS.

=================================  =================  =================
Stage                              Base               Revision A
=================================  =================  =================
Gates after ``_5920_``             4, x2 LVT          8, four of them x1
                                                      RVT spares
Tap of the changed logic           (none)             ``rebuffer9077``,
                                                      INVx1, 8 loads,
                                                      55.0 (slew 88.6)
Four spares of ``spare_04``        (none)             143.0
``_5920_`` to the register's D     147.9              313.3
Slack to ``grant[3]``              248.0              101.1
=================================  =================  =================

The change takes one of its inputs from ``rebuffer9077``, an inverter that
repair put in for seven loads of the header parser, and its gates are x1
spares in series in the cluster of the arbiter's low-density square. A
metal-only change can resize neither. All 13 candidate assignments kept 70
to 87 ps, so no assignment onto these spares reaches the +30 ps that the
flow keeps for repair. The release 1.4 path was not kept, so the two bases
were not compared gate by gate.

4. Measurements of the base
---------------------------

``make measure`` read the record's base layout and its sign-off run. The
table compares its figures with those of the release 1.4 base (run 37).

==================================  ===============  ===============
Figure                              Base 1.4         Base 1.5
==================================  ===============  ===============
Hold buffers                        3,082            3,167
  at macro inputs / at scan inputs  1,003 / 122      895 / 74
Scan link length                    60.7 mm          58.3 mm
==================================  ===============  ===============

Of the 1.5 base's hold buffers, 2,960 come from the clock tree stage and
207 later, and 2,177 serve flop data inputs. Synthesis of the same RTL with
``LANES`` set to 8 gives 76,108 cells and 20,802 registers, against 62,652
and 18,564 at 4 lanes. The 8-lane build was not laid out.

5. Hand-off
-----------

The hand-off rules wrote each shift-mode model from the functional
constraints, since the functional model's pattern also matched the shift
models' file names and make took it. The model rules are now static
patterns on their own lists. The base's shift model at SS then has setup
and hold arcs on ``scan_en`` against ``core_clk`` and ``fabric_clk``, and
its functional model none, as the functional mode holds the port low. The
views read back in a fresh session now include the shift models.

``make handoff`` ran on a copy of the record's build folder, from a
checkout of commit 593cc54, with the views read back again after the
second change (``runs/43_handoff_excerpt.txt``). Each revision's timing
reports, read with the handed-off SPEF in one session a mode and corner,
agree with the record's sign-off run within 1.9 ps with no negative slack,
in all 48 comparisons. The LEF and all six models of each revision name
every one of the 1,350 signal pins. The shift models were not compared
with the extracted layout, since ``make handoff-compare`` compares the
functional models alone.

6. Release
----------

``make signoff SIGNOFF_FLAGS=--release THREADS=8 PIN_CPUS=0-7`` then ran
in the same checkout, brought to commit 593cc54, whose figures file is the
record's. Revision B's late section B0D made the revision's flow run again
from synthesis, which gave the same netlist, so no layout stage ran again.
Each configuration ended SIGNOFF PASS with the release bars, ``record``
among them, which compares the main figures with the record's within 2%
(``runs/43_release_excerpt.txt``). Revision B's bench ran section B0D and
passed.

==========================  ============  =======  ==================================
Configuration               Verdict       Passed   Not applicable
==========================  ============  =======  ==================================
scan_engine                 SIGNOFF PASS  30       frozen, antenna, rebuilt, levels
scan_engine_eco_a           SIGNOFF PASS  30       antenna, rebuilt, levels, faults
scan_engine_eco_b           SIGNOFF PASS  30       antenna, rebuilt, levels, faults
scan_engine_1ghz            SIGNOFF PASS  29       frozen, antenna, rebuilt, levels,
                                                   faults
==========================  ============  =======  ==================================

7. Integration and what was not run
-----------------------------------

``.ci/run`` with an empty home folder passed at commit 593cc54 in 16
minutes. It was started on three cores beside the release run, but it pins
its tools to the first cores of the machine (0 to 2 here), so it shared
those with the release for its whole length. With the machine free,
``.ci/run`` passed again at commit 12cae6e in 7 minutes on eight cores. The
shift-mode models were not
compared with the extracted layout, the 8-lane build was not laid out, and
``make measure`` ran on the base alone.
