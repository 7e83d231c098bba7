Release 1.2, third record
=========================

Run 31 changed the testbench after release 1.2's second record (run 30), so
the record and release runs were repeated on the new testbench. The RTL,
the flow and the outline are those of runs 28 and 30.

1. Runs
-------

A first record run, ``make signoff SIGNOFF_FLAGS=--record`` at commit
92a2300, passed on all three configurations in 79 minutes. Its release run
was stopped after the base had passed, because revision B's draw at seed
106 had left a survivor on the revision's own logic, and the revision's
testbench patch gained section B0A of its late run (run 31, section 5).

The record was then taken again at commit b0284eb, which holds that change,
the counters' unit testbench and nothing else new. ``make signoff
SIGNOFF_FLAGS=--record`` on eight threads in a clean checkout with an empty
build folder rebuilt the base and both revisions and ran the three
sign-offs, the own checks and the revisions' equivalence proofs in
78             minutes. The final database, DEF and netlist of the base and
the final DEF of each revision are the same, byte for byte, as those of run
30. The recorded figures in ``runs/signoff.csv`` did not change at the
precision that the file keeps. The release run, ``make signoff
SIGNOFF_FLAGS=--release``, then ran in the same checkout at the same
commit, with nothing rebuilt, in 69 minutes, and ``make
handoff`` wrote the views of all three revisions.

The table gives the verdicts of the runs at commit b0284eb
(``runs/32_record_excerpt.txt`` and ``runs/32_release_excerpt.txt``).

==================  ==========================  ==========================
Configuration       Record run                  Release run
==================  ==========================  ==========================
scan_engine         SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
scan_engine_eco_a   SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
scan_engine_eco_b   SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
Own checks          pass on all three           pass on all three
Equivalence, A, B   exit 0, exit 0              exit 0, exit 0
==================  ==========================  ==========================

``make ci`` passed at commit b0284eb through ``.ci/run``, on one core with an
empty home folder, in 25 minutes, of which the mutants check took 15 and
the counters' unit testbench under a second.

2. Figures against the second record
------------------------------------

Every figure of the sign-off reports is the same as in run 30 except those
below, which are the testbench's own. The workload run did not change, so
power is the same in every digit that the reports give.

=========================  ==============  ==============  ==============
Figure (base)              Run 30          Run 32          Limit
=========================  ==============  ==============  ==============
Power on the workload      82.5418 mW      82.5418 mW      82.60 mW (goal)
Longest bench run          212,492 cycles  217,438 cycles  (reported)
RTL simulation, all runs   4.6 s           5.5 s           40 s
Branch coverage            98.80%          98.95%          90%
=========================  ==============  ==============  ==============

The release draw of the mutants check is the same as in run 30, 29 of 30
over all modules and 17 of 20 in control logic, with the same four
survivors, which arguments A1 and A2 of run 25 cover.

3. Hand-off
-----------

``make handoff`` wrote the views of all three revisions in two minutes. Each
revision's twelve timing figures, read with the handed-off SPEF, passed with
no negative slack and the same differences from sign-off as in runs 28 and
30: at most 0.1 ps on the base and revision B and 2.2 ps on revision A
(setup at TT). The worst slack in any report is +5.3 ps of hold at FF, and
the model comparisons equal those of run 30.
