Base with spare cells
=====================

Release 1.4 is a new base stepping that carries spare cells (specification,
section 16). The spare stage runs after global placement and before the
clock tree, so the base was rebuilt from that stage on, with the RTL,
constraints and every other setting as in release 1.3, and signed off in
full. The figures below compare it with the base of run 36.

1. Spare stage
--------------

The stage placed 45 clusters of 22 cells, 990 cells in all, on a grid of
8 by 6 points at 29.73 x 26.19 um. Twenty grid points fell on a macro or
its halo. Sixteen of them moved into a pin channel or above the context
macro, and four had no free spot within half a pitch. The square beside the
operand arbiter took the grid point inside it, and the square beside the
register file got a cluster at its middle. The high tie of every cluster
drives 23 inputs and the low tie 19. The layout with its clusters outlined
is ``runs/spares.png``.

The first build let the spares move after detailed placement. The spare
cell check (``make own-check-spare-cells``) then found 65 of them moved by
up to 1.3 um, 63 by the clock tree stage's legalization and two by the
route stage's, since the flag that keeps them from repair does not keep
them in place. The detailed placement stage now holds every spare in place
(FIRM) once it is legal, and the base was built again. The sign-off run of
the first build was stopped before its end, since its layout was replaced.
The figures below are those of the second build.

The spare check was also run on a copy of the placed DEF with four faults
planted by a script outside the project: one spare moved by a site, one
given another master, one spare's output joined to a base net and one
flop's data moved to another cluster's tie. It failed on each of the four,
and it stops with "cannot run" on a DEF cut short and on a bad line of the
spare plan. Nothing of those inputs is kept. On the second build it passed:
45 clusters complete, 990 spares in place and unconnected, and the
farthest logic cell 19.7 um from a cluster against its limit of 21.2 um,
half the diagonal of a 30 um square.

2. Sign-off
-----------

``signoff run signoff/scan_engine.toml`` on the second build passed 29
checks, with ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` not
applicable. ``record`` failed on one figure, the setup slack, which moved
from the recorded +48.8 ps to +75.7 ps, so the base's figures must be
recorded again for the release. The planted fault of the rank-map write
(``faults``) failed the resets run as it must. The project's own checks
passed.

3. Against run 36
-----------------

The table compares the base with spares with the base of release 1.3.
Sign-off figures come from the sign-off command, the hold buffers from
``make measure``, insertion delay and skew from the clock tree check over
every register and macro clock pin (spare flops included), and the placed
density from the floorplan check on the detailed placement.

=========================================  ================  ================
Figure                                     Run 36            Run 37
=========================================  ================  ================
Setup at SS, functional, ps                +48.8             +75.7
Setup at SS, scan shift, ps                +735.7            +729.9
Hold at FF / TT / SS, functional, ps       +5.4 / +13.5 /    +4.6 / +10.2 /
                                           +28.0             +20.4
Hold at FF / TT / SS, scan shift, ps       +5.7 / +16.3 /    +5.5 / +20.3 /
                                           +29.6             +34.1
Core insertion delay / skew, ps            270.2 / 51.6      272.2 / 44.5
Core clock sinks (registers and macros)    16,280            16,370
Clock buffers                              807               905
Scan chains, core flops per chain          2,309 to 2,339    2,325 to 2,344
Scan link distance, mm                     57.3              60.7
Hold buffers                               2,429             3,082
  at macro inputs / at scan inputs         656 / 64          1,003 / 122
Placed cells                               62,465            64,263
Standard-cell area, um2                    10,518.3          10,718.4
Starting utilization                       46.0%             46.0%
Placed density after detailed placement    55.2%             55.9%
Cells in the macros' pin channels          434               813
Wire length, um                            790,160           799,419
Global route usage, total overflow         32.78%, 716       33.22%, 761
Static IR drop, worst rail                 1.15%             1.20%
Power on the workload at SS, mW            82.54             82.98
  clock network                            2.169             2.443
  hold buffers                             0.189             0.333
  leakage                                  1.597             1.611
=========================================  ================  ================

The spares' own power, from the sign-off's instance table, is listed below
by role. A spare flop's data is tied, so its internal power is all clock
power. The load that its clock pin adds to a leaf net is charged to the
tree's buffer and is estimated from the pin (90 x 0.448 fF at 0.63 V and
900 MHz). The clock gate is off the clock and costs leakage only.

==================================  =========  ========  =========  ========  ========
Spare cells, mW at SS               Instances  Internal  Switching  Leakage   Total
==================================  =========  ========  =========  ========  ========
Flops                               90         0.0775    0          0.0003    0.0778
Clock gates                         45         0          0         0.0002    0.0002
Ties                                90         0          0         0         0
Gates                               765        0          0         0.0016    0.0016
All spares                          990        0.0775    0          0.0020    0.0795
Clock pin load of the flops         90                   0.0144               0.0144
==================================  =========  ========  =========  ========  ========

The spares add 0.44 mW to the workload's power. Their own cells take
0.08 mW and the pins of their flops 0.01 mW. The tree grew by 98 buffers
to reach 90 sinks spread over the die (0.27 mW more in the clock network),
and hold repair put in 653 more buffers (0.14 mW). Of those, 347 sit at
macro inputs, where the rebuilt tree clocks the macros later against their
data than in run 36, and 58 on the scan links through spare flops.

4. Release 1.1's goals
----------------------

Release 1.1 set goals on hold buffers, cell area and power for the 900 MHz
base, without spares. The table gives the base with spares against them.

==============================  ===========  ==============  ==============
Goal                            Limit        Run 36          Run 37
==============================  ===========  ==============  ==============
Hold buffers                    4,970        2,429           3,082
Cell area with macros, um2      25,308       24,714.7        24,914.9
Power on the workload at SS     82.60 mW     82.54 mW        82.98 mW
==============================  ===========  ==============  ==============

The power goal is missed by 0.38 mW. The spares' cost set out in section 3
(0.44 mW over run 36) exceeds the 0.06 mW of room that run 36 left, so the
goal stays in ``signoff/pending`` with that cost as its cause. The other two
goals hold.

5. Not checked
--------------

The power figures rest on the macros' typical-only views and the limits
file's macro power, as in every earlier run. The clock pin load of the
spare flops is an estimate, not a figure of the sign-off command.
