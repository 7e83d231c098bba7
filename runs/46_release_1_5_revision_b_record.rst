Release 1.5 record with the revision B of run 44
================================================

Release 1.5 was recorded again with the revision B of run 44, whose late
flag compares the waits that failures end and whose ``ACTIVE`` writes wait
for the scan. The base, revision A and the grade have the inputs of run 43.

1. Record
---------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 PIN_CPUS=0-7`` ran from a
clean checkout of commit 99ff88d whose build folder was the one of run 43.
Every layout stage of the base, revision A and the grade found its inputs
unchanged, so only revision B was built again from its patched sources, and
every check ran on all four, in 1 hour 48 minutes. ``runs/46_record_excerpt.txt``
holds the check lines of the log.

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

The base's, revision A's and the grade's figures equal those of run 43.
Revision B's own checks passed but for the starting utilization, which they
report as open, its final netlist was proved equal to its patched RTL, and
its GDS differs from the base's in 24 of 45 layers, as an all-layer change
may. Its figures against run 43 are below.

==============================  ==============  ==============
Figure                          Run 43          Run 46
==============================  ==============  ==============
Setup at SS, functional         +25.4 ps        +38.8 ps
Hold at FF, functional          +2.3 ps         +1.5 ps
Instances added plus moved      212 + 0         263 + 0
Synthesized cells               63,103          62,733
Placed cells                    74,658          74,703
Cell area                       12,285.7 um2    12,291.0 um2
Wire length                     858,724 um      860,898 um
Power on the workload at SS     85.78 mW        85.21 mW
Workload cycles                 16,367          17,213
==============================  ==============  ==============

The workload takes 846 more cycles because each ``ACTIVE`` write of its
set-up is held until the scan has read its half. The same energy over a
longer run gives the lower power.

2. A final netlist written twice
--------------------------------

The make run ended in error on one item: the base's scan shift check could
not build its simulation.

.. code-block:: text

   scan shift: cannot run: the simulation ended with 1 and reported 0 chains; see build/own_checks/scan_shift/simulation.log
   SLVT share    0.0%  limit 25%  (0 SLVT, 13293 LVT, 357806 RVT of 371099 cells)  pass

The rule that exports a saved stage's netlist for the equivalence proof
also matched ``build/flow/final.v``. In the new checkout the export script
was newer than the kept netlist, so make wrote the final netlist again from
the final database, with its 296,642 fillers, which the cell models lack.
The SLVT check counted them too. A build from an empty folder writes the
netlist once, in the final stage, and never meets this. Nothing else read
the netlist's fillers: the revisions' netlist updates take the base's flops,
chains and spares from it and ignore other cells, and their layouts start
from the final database.

Commit adee906 gives the export rule the placed stage alone and makes the
export leave fillers out as the final stage does. The final netlist written
again by that export equals the netlist of run 43 byte for byte. With it,
the base's own checks ran again on the same layout and passed but for the
starting utilization: all eight chains shift 64 of 64 bits, and the SLVT
share is 0.0% of 74,457 cells.

3. Hand-off
-----------

No hand-off views were written from this build folder. The folder did not
survive the machine it was on, so run 47 builds all four configurations
again from an empty folder and writes the views there.

4. Not run
----------

No ``--release`` run was made on these layouts, since the starting
utilization keeps the release from being signed off. The grade and the
revisions were not built from an empty folder in this run.
