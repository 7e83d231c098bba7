Release 1.5 rebuilt from an empty build folder
==============================================

Run 46 built only revision B on run 43's layouts, and its build folder did
not survive its machine, so no hand-off views were written from it. This
run builds all four configurations of release 1.5 again from committed
files alone and writes their views.

1. Record
---------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 PIN_CPUS=0-7`` ran from a
clean checkout of commit adee906 with an empty build folder. It rebuilt the
base from synthesis to GDS, both revisions and the grade, and ran the
sign-off command, the project's own checks, each revision's equivalence
proof and each revision's GDS layer comparison, in 4 hours 5 minutes.
``runs/47_record_excerpt.txt`` holds the check lines of the log.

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

The figures that the command wrote to ``runs/signoff.csv`` equal those of
run 46 in every row, for all four configurations. The own checks passed
on all four layouts but for the starting utilization, which they report
as open (53.3% on the base, ``signoff/pending``). All eight chains shift
64 of 64 bits on each layout, and the base's final netlist, written once
by the final stage, counts 74,457 cells with no SLVT cell. Both revisions'
final netlists were proved equal to their patched RTL. Revision A's GDS
differs from the base's in 10 of 45 layers, M2 to M6 and V1 to V5, and
revision B's in 24, as an all-layer change may. Revision B's netlist
update added 263 cells and removed 17.

The four layouts took 53 minutes, against 41 in run 43, and each
configuration's sign-off run with its own checks 43 to 53 minutes, so the
run took 4 hours 5 minutes against 2 hours 50 minutes. The base's and
revision A's hand-off ran beside it on four other cores for 3 minutes.
The stages were not timed one by one, so the cause of the longer run was
not found.

2. Hand-off
-----------

``make handoff`` wrote the views of all four configurations from the
record's layouts. The base's and revision A's were written first on cores
8 to 11 while the record run signed off revision B and the grade, the rest
after it (``runs/47_handoff_excerpt.txt``). In all 48 mode, corner and
check pairs the hand-off's timing reports, read with the handed-off SPEF,
agree with the sign-off runs within 1.9 ps, with no negative slack. The
largest difference is revision A's functional setup and hold at SS, as in
run 43. All six timing models of each configuration read back in a fresh
session and name every pin of the LEF.

==============================  ============  ============  ============  ============
Largest difference              Base          Revision A    Revision B    Grade
==============================  ============  ============  ============  ============
Hand-off against sign-off       0.6 ps        1.9 ps        0.5 ps        1.1 ps
==============================  ============  ============  ============  ============

3. Continuous integration
-------------------------

``.ci/run`` passed at commit 7b18d3b, which follows adee906 with documents
alone, from a clean checkout with an empty home folder and an empty build
folder, in 16 minutes on eight cores with nothing else running. The
function checks with mutants took 400 s, placement and its checks 82 s,
the equivalence proof 38 s, the early sign-off 427 s and the floorplan
check 14 s, which reports the starting utilization as its one open item.

4. Not run
----------

No ``--release`` run was made, since the starting utilization keeps release
1.5 from being signed off.
