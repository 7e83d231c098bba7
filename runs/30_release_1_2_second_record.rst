Release 1.2, second record
==========================

Run 29 changed the testbench after release 1.2 had been recorded at commit
4aa67aa, so the record and release runs were repeated on the new testbench.
The RTL, the flow and the outline are those of run 28.

1. Runs
-------

The record run, ``make signoff SIGNOFF_FLAGS=--record`` at commit 68770f6 on
eight threads in a clean checkout with an empty build folder, rebuilt the
base and both revisions and ran the three sign-offs, the own checks and the
revisions' equivalence proofs in 79 minutes. The final database, DEF and
netlist of the base are the same, byte for byte, as those of run 28, and the
SPEF differs only in its date line. The recorded figures went into
``runs/signoff.csv`` at commit cf91a72. The release run,
``make signoff SIGNOFF_FLAGS=--release``, then ran in the same checkout at
commit cf91a72 in 71 minutes, with nothing rebuilt, and
``make handoff`` wrote the views of all three revisions.

The table gives the verdicts (``runs/30_record_excerpt.txt`` and
``runs/30_release_excerpt.txt``).

==================  ==========================  ==========================
Configuration       Record run (68770f6)        Release run (cf91a72)
==================  ==========================  ==========================
scan_engine         SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
scan_engine_eco_a   SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
scan_engine_eco_b   SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
Own checks          pass on all three           pass on all three
Equivalence, A, B   exit 0, exit 0              exit 0, exit 0
==================  ==========================  ==========================

The release run's record check passed on every configuration. ``make ci``
passed at commit cf91a72 through ``.ci/run``, on one core with an empty home
folder, in 29 minutes, of which the mutants check took 17. On the first
record's testbench it took 11 minutes.

2. Figures against the first record
-----------------------------------

Every figure of the sign-off reports is the same as in run 28 except those
below. The testbench's AHB master now drives the inverted address after
each address phase, which adds toggles on ``ahb_haddr`` in the workload run
and raises power by 0.3 uW. The other changes are the testbench's own.

=========================  ==============  ==============  ==============
Figure (base)              Run 28          Run 30          Limit
=========================  ==============  ==============  ==============
Power on the workload      82.5415 mW      82.5418 mW      82.60 mW (goal)
Longest bench run          129,722 cycles  212,492 cycles  (reported)
Shortest bench run         7,087 cycles    15,703 cycles   (reported)
RTL simulation, all runs   3.1 s           4.9 s           40 s
=========================  ==============  ==============  ==============

Revisions A and B moved by the same 0.3 uW (82.5468 and 82.5609 mW).

3. Hand-off
-----------

``make handoff`` wrote the views of all three revisions in two minutes. Each
revision's twelve timing figures, read with the handed-off SPEF, passed with
no negative slack and the same differences from sign-off as in run 28: at
most 0.1 ps on the base and revision B and 2.2 ps on revision A (setup at
TT). The worst slack in any report is +5.3 ps of hold at FF, and the model
comparisons equal those of run 28.
