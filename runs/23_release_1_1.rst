Release 1.1
===========

Release 1.1 was built and signed off in three steps, each in one clean
checkout whose build folder was empty at the start.

1. Runs
-------

The record run, ``make signoff SIGNOFF_FLAGS=--record`` at commit a3e53a0 on
eight threads, rebuilt the base from synthesis to GDS and both revisions
from it in 11 minutes, and ran the three sign-offs, the own checks and the
revisions' equivalence proofs in 72 minutes in all. The layouts were the
same, file for file, as those of runs 21d and 22. The recorded figures went
into ``runs/signoff.csv`` at commit f5aaba4. The release run,
``make signoff SIGNOFF_FLAGS=--release``, then ran in the same checkout at
commit f5aaba4 in 57 minutes, with nothing rebuilt, and ``make handoff``
wrote the views of all three revisions and their model comparisons in one
more minute. ``make ci`` passed at commit a3e53a0 on three cores, with an
empty home folder, in 12 minutes.

The table gives the verdicts (``runs/23_record_excerpt.txt`` and
``runs/23_release_excerpt.txt``).

==================  ==========================  ==========================
Configuration       Record run (a3e53a0)        Release run (f5aaba4)
==================  ==========================  ==========================
scan_engine         SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
scan_engine_eco_a   SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
scan_engine_eco_b   SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
Own checks          pass on all three           pass on all three
Equivalence, A, B   exit 0, exit 0              exit 0, exit 0
==================  ==========================  ==========================

The release run's record check passed on every configuration, with every
figure within 2% of the record.

2. Hand-off
-----------

``make handoff`` wrote GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
the SDC of each mode, the pin order, the timing reports and the IR drop
report of each revision, and compared the SS and FF models with the
extracted layout (integration notes, section 8.3). The models' input checks
equal the extracted ones, and their clock-to-output delays equal the
extracted ones without derate, within 0.2 ps on all three revisions.

The hand-off timing reports read the flow's SPEF. On revision B they give
-7.9 ps of setup at SS on two endpoints of the register read path, where the
sign-off extraction gives +19.1 ps:

.. code-block:: text

   eco_b func_ss: worst slack max -7.9
   eco_b func_ss: failing endpoints setup 2 hold 0

A chip timed with the handed-off SPEF would see that miss. The ECO script
places the new gates without sizing the cells of the path around them, and
no repair was added to it for this release.

3. Not checked
--------------

The release run repeats the record run's checks on the same layouts, so it
shows that they repeat, not that they are independent. The grant cone of
the revisions was measured by hand, outside ``make signoff``.
