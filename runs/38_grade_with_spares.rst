1 GHz grade with spare cells
============================

The 1 GHz grade carries the same spares as the base. Its flow is the base's
run in the grade's folder, so the spare stage placed 45 clusters there too,
on the same grid (the grade's own placement moved the grid points off the
macros and into the squares in the same way, the square beside the
register file holding the grid point and the arbiter's square getting its
own cluster), and the grade was built again from the spare stage on.

1. Hold margins
---------------

Run 35 took the grade's hold margins from the estimate gap of its first
layout (1 and 9 ps after the tree, 1 and 2 ps on global routes). They cost
650 hold buffers over the base's margins carried over (run 34) for no gain
in hold slack at sign-off, and the gap at macro inputs measured again on
the second layout was 5.3 ps, not 9.0. The two layouts put the gap either
side of the base's 6 ps, so the grade now keeps the base's margins
(``flow/settings_1ghz.tcl``). On this layout that gives 2,965 hold buffers
against 3,289 in run 35, with the same hold slack at FF (+3.8 against
+3.7 ps).

2. Sign-off
-----------

``signoff run signoff/scan_engine_1ghz.toml`` gave SIGNOFF PASS, with 29
checks passing (``record`` within 2% of the grade's figures recorded in
release 1.3) and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and
``faults`` not applicable. The project's own checks passed, the spare check among them (45
complete clusters, every spare in place and unconnected, the farthest cell
19.7 um from a cluster). The table compares the grade with run 35.

=====================================  ==============  ==============
Figure                                 Grade (35)      Grade (38)
=====================================  ==============  ==============
Setup at SS, ps (goal +10)             +28.0           +39.8
Hold at FF / TT / SS, functional, ps   +3.7 / +9.4 /   +3.8 / +8.0 /
                                       +19.0           +13.4
Hold at FF / SS, scan shift, ps        +7.1 / +24.3    +7.2 / +32.9
Core insertion delay / skew, ps        271.9 / 56.3    280.1 / 64.5
Hold buffers                           3,289           2,965
  at macro inputs                      933             952
Standard-cell area, um2                10,558.6        10,698.0
Placed cells                           62,745          63,712
SLVT cells                             0               0
Power on the workload at SS, mW        91.51           91.83
  clock network                        2.388           2.610
  leakage                              1.616           1.621
Static IR drop, worst rail             1.30%           1.39%
Wire length, um                        793,776         800,854
Array rate, normalized, Mb/s           256,142         256,142
=====================================  ==============  ==============

3. Room for revision A on the grade
-----------------------------------

The grant cone of the operand arbiter keeps 240.0 ps of setup slack on the
grade's layout, by the project's ECO readiness check on its flow
extraction, against 263.4 ps on the base at 900 MHz. The cone's 150 ps is a
figure of the 900 MHz base and not a target of the grade.

``make eco-analyse-eco_a-1ghz`` maps revision A's change onto the grade's
spares without edits or routing. On the grade the change is 13 gates and
2 flops, with 3 base cells left unused and 2 base pins moved, since the
grade's synthesis differs from the base's. Mapped, it needs 7 inverters,
4 NAND2, 6 NOR2, 2 AOI21, 3 OAI21, an AOI22 and 2 flops, which fit within
30 um in the clusters spare_02 and spare_05 with about 229 um of new wire.
The analysis estimates 69 ps of slack through the change. The estimate is
crude and low: on the base it read 125 ps where the routed change kept
181.9 ps (run 39). Revision A would therefore close on the grade's spares
with positive slack, but would not keep the base's 150 ps in its cone. It
was not built on the grade.
