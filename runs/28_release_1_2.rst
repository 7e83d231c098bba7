Release 1.2
===========

Release 1.2 was built and signed off in three steps, in one clean checkout
whose build folder was empty at the start.

1. Runs
-------

The record run, ``make signoff SIGNOFF_FLAGS=--record`` at commit 4aa67aa on
eight threads, rebuilt the base from synthesis to GDS and both revisions
from it in 13 minutes, and ran the three sign-offs, the own checks and
the revisions' equivalence proofs in 76 minutes in all. The layouts were
the same, file for file, as those of runs 26b and 27. The recorded figures
went into ``runs/signoff.csv`` at commit 156d375. The release run,
``make signoff SIGNOFF_FLAGS=--release``, then ran in the same checkout at
commit 156d375 in 66 minutes, with nothing rebuilt, and
``make handoff`` wrote the views of all three revisions, their model
comparisons and the agreement of their timing reports with sign-off.

The table gives the verdicts (``runs/28_record_excerpt.txt`` and
``runs/28_release_excerpt.txt``).

==================  ==========================  ==========================
Configuration       Record run (4aa67aa)        Release run (156d375)
==================  ==========================  ==========================
scan_engine         SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
scan_engine_eco_a   SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
scan_engine_eco_b   SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
Own checks          pass on all three           pass on all three
Equivalence, A, B   exit 0, exit 0              exit 0, exit 0
==================  ==========================  ==========================

The release run's record check passed on every configuration. ``make ci``
passed at commit 156d375 through ``.ci/run``, on one core with an empty
home folder, in 11 minutes.

2. Hand-off
-----------

``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
the SDC of each mode, the pin order, the timing reports and the IR drop
report of each revision in 44 seconds, compared the SS and FF models with
the extracted layout, and compared each revision's timing reports with its
release run (``signoff_slack.txt``). Every one of the 36 figures of each
revision passed: no negative slack, and a difference from sign-off of at
most 0.1 ps on the base and revision B and 2.2 ps on revision A (setup at
TT, 194.5 against 196.7 ps). The worst slack in any report is +5.3 ps of
hold at FF. The hand-off SPEF of each revision is the sign-off extraction,
and the final stage found every loaded net annotated:

.. code-block:: text

   eco_b     func   SS      setup        46.8      46.9        -0.1  pass
   eco_b     func   FF      hold          5.3       5.4        -0.1  pass

Revision B's register read path, which failed by 7.9 ps on the 1.1
hand-off, reads +46.8 ps. The models' input checks equal the extracted ones
and their clock-to-output delays equal the extracted ones without derate,
within 0.1 ps, as in release 1.1.

3. Parasitic comparison after the change
----------------------------------------

``make measure-parasitics`` (run 24's measurement) was run again on the
1.2 layouts of the base and both revisions, with the sign-off runs of
run 26b and 27, whose layouts equal the record's. The hand-off SPEF is now
the sign-off extraction, net for net:

==================================  ===========  ===========  ===========
Figure                              Base         Revision A   Revision B
==================================  ===========  ===========  ===========
Nets in the hand-off SPEF           64,687       64,699       64,760
Nets equal to sign-off's, C and R   64,687       64,699       64,760
Total capacitance, pF               136.139      136.186      136.733
Loaded nets not annotated           0            0            0
Worst-path gap, every mode, corner  0.0 ps       0.0 ps       0.0 ps
==================================  ===========  ===========  ===========

The layout tool's own extraction of the same layouts still reads 8.4% more
capacitance in total, as in run 24, and no stage uses it for timing now but
the ECO's incremental routing, whose result is extracted again.

4. Mutants at each seed on the release testbench
------------------------------------------------

The mutants check was run at the release draw and at seeds 1 to 20 on the
testbench of commit 4aa67aa, beside the record run, on three cores each.
The release draw passes, as in the record, and 10 of the 21 draws meet
both bars, against 6 on the testbench of release 1.1 (run 25, section 2).
The 104 open survivors stand in ``signoff/pending``.

5. Not checked
--------------

* The parasitic comparison of section 3 ran on the layouts of runs 26b and
  27 with their partial sign-off runs, whose DEF files equal the record
  run's byte for byte, and not on the record run's own output.
* The release run re-checks the record. It does not rebuild, so it repeats
  no layout stage.
* The SRAM figures rest on typical-only views and are estimates.
