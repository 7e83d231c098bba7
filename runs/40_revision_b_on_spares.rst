Revision B on the base with spares
==================================

Revision B (the sticky late-rank flag) stays an all-layer change, rebuilt
by its script on the routed base of run 37. Its netlist update keeps only
the cells of the patched netlist and stops when a base flop is missing, and
every spare flop is missing from a netlist synthesized from the RTL. The
patched netlist now takes the base's spare cells by name, with their tie
nets, their open outputs and the spare flops' places in the chains, so the
update keeps them where they are.

1. Results
----------

The table compares the revision with release 1.3's revision B (run 36) and
with its own base.

=====================================  ================  ================  ================
Figure                                 Revision B (36)   Base (37)         Revision B (40)
=====================================  ================  ================  ================
Cells added plus moved (limit 300)     79 + 0            (base)            81 + 0
Cells removed / resized                6 / 0             (base)            5 / 4
Nets rerouted                          202               (base)            186
Spares before / after                  (none)            990               990 / 990
Setup at SS, ps                        +46.9             +75.7             +49.0
Hold at FF / TT / SS, ps               +5.4 / +13.5 /    +4.6 / +10.2 /    +4.8 / +10.2 /
                                       +28.0             +20.4             +20.4
Insertion delay / skew, ps             279.2 / 60.6      272.2 / 44.5      272.2 / 44.5
Standard-cell area, um2                10,528.1          10,718.4          10,728.1
Power on the workload at SS, mW        82.56             82.98             83.00
Static IR drop, worst rail             1.15%             1.20%             1.20%
=====================================  ================  ================  ================

The four resized cells are base gate names that the update gave to new
gates of another master. ``signoff run signoff/scan_engine_eco_b.toml``
passed 29 checks and failed ``record`` on the disturbance figure alone (81
against the recorded 79), so the revision's figures must be recorded again
for the release. The project's own checks passed, the spare check among
them with all 990 spares in place and unconnected, and the final netlist
is proved equal to the patched RTL.

2. Fit of a change of B's size
------------------------------

``make eco-analyse-eco_b-base`` maps B's gate-level change onto the spare
functions and counts it against the free spares within reach of its cone,
without edits or routing. B's change is 68 gates, 8 flops and 2 constants,
with 5 base cells left unused and 11 base pins moved. Mapped, it needs the
cells below.

======  =====  =====  =====  =====  =====  =====  =====  =====
Flop    INV    NAND2  NOR2   AOI21  OAI21  AOI22  OAI22  Total
======  =====  =====  =====  =====  =====  =====  =====  =====
8       23     8      13     9      8      3      21     93
======  =====  =====  =====  =====  =====  =====  =====  =====

Within 30 um of the cone's fixed pins the free spares hold 87 of the 93,
six OAI22 short, since a cluster has one. Within 60 um all 93 fit, spread
over 21 clusters with about 4.8 mm of new wire, and the estimate of the
worst slack through the change is 72 ps. A change of B's size would
therefore map metal-only within 60 um, at the price of long new wires,
and not within the reach that revision A needed. The mapping of an
earlier build of the base, with OAI22 barred, fitted within 30 um; the
analysis does not try that by itself. The slack estimate is crude: on
revision A it read 125 ps where the routed change kept 181.9 ps.
