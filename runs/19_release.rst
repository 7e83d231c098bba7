Release 1.0
===========

Release 1.0 holds the base revision and revisions A and B. ``make signoff``
with ``SIGNOFF_FLAGS=--release`` ran every check of the sign-off command on
the three configurations, compared their figures with the record of runs 16
to 18, and ran the project's own checks and the equivalence proofs of the
revisions.

1. Run
------

The checkout that ran runs 16 to 18 was cloned clean at commit 351e49d. It was
moved to commit 52b106e, in which the ECO stage takes its two layout-tool
steps from the tools folder, and ``make`` kept the base layout, none of whose
inputs had changed, and rebuilt both revisions. Their final DEFs are
identical to those of runs 17 and 18. The three runs then gave:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS scan_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scan_engine_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS scan_engine_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure lay within the record's 2% of runs 16 to 18, so the targets
table of the README stands for the release. The own checks passed on all
three layouts with the figures of runs 16 to 18, and the equivalence tool
proved both revisions' final netlists equal to their patched RTL (exit 0).
``signoff/pending`` was empty. The make target ran for 64 minutes on eight
cores.

``make handoff`` then wrote the views of all three revisions from the same
layouts and their release runs (integration notes, section 8).

2. Not applicable and not checked
---------------------------------

Antenna rules are not applicable, since the kit states none. No committed
view is rebuilt and compared (rebuilt), no macro is a hardened block (levels)
and no fault of the project's own is listed (faults). The base freezes
nothing. The DRC deck ran on the command's sample of 85 of the die's 425
windows, where 47,099 markers lie in 13 rules that stock blocks break too
and are not judged, and LVS traced metal to the cells' pins without
extracting devices. Every figure that involves the SRAM macros rests on
their typical-only views and is an estimate. The excerpt is
``runs/19_release_excerpt.txt``.
