Release 1.4
===========

Release 1.4 was recorded and released from a clean checkout with an empty
build folder, as releases 1.1 to 1.3 were. Its four configurations are the
base with spares (run 37), revision A as a metal-only change (run 39),
revision B on the spare base (run 40) and the 1 GHz grade with spares
(run 38).

1. Record
---------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 PIN_CPUS=1-8`` ran at
commit b766a9f. It rebuilt the base from synthesis to GDS, both revisions
and the grade, and ran the sign-off command, the project's own checks, each
revision's equivalence proof and each revision's GDS layer comparison. It
took 112 minutes. The verdicts are below, and
``runs/41_record_excerpt.txt`` holds the check lines of the log.

==========================  =============  =======  ==================================
Configuration               Verdict        Passed   Not applicable
==========================  =============  =======  ==================================
scan_engine                 SIGNOFF PASS   29       frozen, antenna, rebuilt, levels,
                                                    record
scan_engine_eco_a           SIGNOFF PASS   29       antenna, rebuilt, levels, faults,
                                                    record
scan_engine_eco_b           SIGNOFF PASS   29       antenna, rebuilt, levels, faults,
                                                    record
scan_engine_1ghz            SIGNOFF PASS   28       frozen, antenna, rebuilt, levels,
                                                    faults, record
==========================  =============  =======  ==================================

``record`` writes the figures in this mode and compares none. The own
checks passed on all four layouts, and both revisions' final netlists were
proved equal to their patched RTL. Revision A's GDS differs from the base's
in 12 of 45 layers, M2 to M7 and V1 to V6, and in no base layer. Revision
B's differs in 24, front-end layers among them, as an all-layer change
may. The base's and revision A's final DEF equal those of runs 37 and 39
byte for byte.

2. Release
----------

The recorded figures were committed (088f7cb) with the record's pictures
(6f51861), and ``make signoff SIGNOFF_FLAGS=--release`` ran in the same
checkout at commit 6f51861. Nothing was rebuilt. It took 90 minutes and
ended with SIGNOFF PASS on all four configurations, 30 checks passing on
the base and both revisions and 29 on the grade, ``record`` among them
with every figure within 2% of the record
(``runs/41_release_excerpt.txt``). The own checks, the revisions'
equivalence proofs and the GDS layer comparisons passed again.

3. Hand-off
-----------

``make handoff`` then wrote the views of all four configurations. Every
hand-off timing report, read with the handed-off SPEF, agrees with its
sign-off run, with no negative slack. The largest differences are listed
below.

==================  ================
Configuration       Worst difference
==================  ================
Base                0.8 ps
Revision A          1.5 ps
Revision B          1.9 ps
Grade               2.1 ps
==================  ================

4. CI
-----

``.ci/run`` with an empty ``HOME`` on one core passed at commit 1992ea4,
which differs from b766a9f in documents and run records only, in 26
minutes: 15 in the function checks with mutants, 9 in the early sign-off.

5. Resets section 80B
---------------------

Section 80B of the resets run cuts a rank-map write by a core reset five
fabric cycles after its address phase. It now requires ERROR for a write
still waiting when the fabric side has seen the core reset, and after
ERROR accepts the entry's old or new value, read as both words together so
that a mix of old and new halves fails. The resets run was simulated at
seeds 1 to 40 on each bench below.

==============================================  =============  =============
Bench                                           Before         After
==============================================  =============  =============
Base, 900 MHz, fabric clock at a fixed phase    40 of 40 pass  40 of 40 pass
Grade's patch, 1.0 ns, phase swept              36 of 40 pass  40 of 40 pass
Grade's patch run at 1.111 ns, phase swept      36 of 40 pass  40 of 40 pass
==============================================  =============  =============

On the base bench the write is dropped at every seed, so only the grade's
bench reaches both outcomes. Four corrupt entries were planted in scratch
copies of the RTL: a write that keeps only its low word, one that mixes a
new low word with an old high word, a bridge that answers a waiting write
OKAY at the reset, and one that keeps waiting after it. Section 80B fails
on each. The first is kept as the sign-off command's planted fault
(``tests/cases/map_write_half_in_reset.patch``), which the record's
``faults`` check saw fail the resets run. A mutant that performs a cut
write (S081 of run 29) is legal under the interface and is no longer
caught (design review, G7).
