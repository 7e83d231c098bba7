Hold repair of the released base, measured
==========================================

Release 1.0's base (run 16) carries 9,940 hold buffers among 69,741 placed
cells, against 53,168 synthesized cells. This record measures where they
come from, on the run 16 layout and before any change, with ``make measure``
(``flow/measure.mk``) pointed at the saved stage databases of run 16 and the
sign-off command's output of the release run on the same layout. No layout
was built for it.

1. Hold buffers by endpoint
---------------------------

Each hold buffer of the final layout is traced forward, through other hold
buffers, buffers and inverters, to the timing endpoints it feeds, and
counted once, by their class. The table gives the counts and their area.

==============================  =======  ========  ===========  ===========
Class of endpoint               Buffers  Area um2  From CTS     From route
==============================  =======  ========  ===========  ===========
Scan input (SI)                 6,603    519.6     3,000        3,603
Data input (D)                  2,785    243.9     1,372        1,413
Macro input                     466      35.8      388          78
Clock gate enable, output port  0        0         0            0
Logic inputs only, or mixed     86       7.3       59           27
All                             9,940    806.6     4,819        5,121
==============================  =======  ========  ===========  ===========

The hold buffers are 7.3% of the standard-cell area (11,111.7 um2) and 14.3%
of the cells. 7,128 are BUFx2 and 2,812 BUFx4, all RVT.

2. Chain links before repair
----------------------------

The clock tree stage's database was timed at FF on its placement estimate
with its 4,819 hold buffers taken out. Each of the 16,357 chain links (QN of
one flop to SI of the next) is grouped by whether its two flops share the
leaf clock net and the clock gate, as the following table shows (slack in
ps).

=================================  ======  =======  =======  =======  ======
Group                              Links   Failing  0 to 10  Minimum  Median
=================================  ======  =======  =======  =======  ======
Same leaf net                      6,085   0        0        +14.0    +26.6
Other leaf, same clock gate        930     2        24       -4.4     +23.2
Other clock gate, or gated/free    9,342   464      2,323    -13.7    +13.0
Data inputs (D), for comparison    16,351  995      213      -31.8    +54.9
=================================  ======  =======  =======  =======  ======

Every link short of the stage's 10 ps margin joins two leaves. On such
links the capture clock's arrival differs from the launch clock's by -20.7
to +22.3 ps (median 0), and every failing one has the later capture clock.
The chains were stitched by location before the tree existed, so 63% of
the links cross leaves, and half of those meet a later clock.

3. Power
--------

The workload's power at SS (82.6 mW) is split below by group, from the
sign-off command's power of each instance.

=====================  ==========  ============
Group                  Power, mW   Leakage, mW
=====================  ==========  ============
Clock network          2.172       0.034
Flops                  6.013       0.061
Hold buffers           0.329       0.016
Other combinational    6.334       0.068
Macros, Liberty        28.251      1.418
Macros, stated load    39.500
Total                  82.600      1.597
=====================  ==========  ============

The hold buffers draw 2.2% of the standard-cell power and 9.1% of its
leakage, so their removal can save little power. The macro figures are
estimates (typical-only views).

4. Estimates against extraction
-------------------------------

The final layout's 15,385 endpoints with less than 30 ps of hold slack at FF
on the sign-off extraction were timed on each stage's estimate. The table
gives the estimate's optimism (estimate minus sign-off extraction, ps).

===============================  =====  =====  =====  =====  =====
Estimate, endpoint class         Mean   p50    p95    p99    Max
===============================  =====  =====  =====  =====  =====
Placement, SI                    +0.3   +0.4   +3.4   +5.5   +9.8
Placement, D                     +1.3   +1.0   +6.7   +9.5   +25.3
Placement, macro                 +6.1   +6.2   +19.5  +27.6  +30.7
Global route, SI                 +0.5   +0.6   +4.7   +8.8   +18.6
Global route, D                  +0.3   +0.5   +5.3   +11.1  +37.9
Global route, macro              +3.7   +3.6   +13.4  +17.5  +24.2
Flow's extraction, SI            +0.7   +0.7   +1.5   +2.1   +4.6
Flow's extraction, D             +0.9   +0.9   +2.2   +3.2   +6.5
Flow's extraction, macro         +4.3   +4.2   +7.3   +8.1   +8.5
===============================  =====  =====  =====  =====  =====

The stage margins were round figures (10 ps at the clock tree, 5 ps on
global routes, 2 ps on extracted wires), and the repair pads ends
that meet the margin narrowly as well, so every stage left about 10 ps on
most short paths. The final repair, on the flow's own extraction, left up to
8.5 ps of the sign-off extraction's gap uncovered at macro inputs, which that
padding hid. The sign-off hold slack of run 16 was +8.8 ps at FF.

5. Findings
-----------

* Three quarters of the hold buffers pad scan links between leaves, whose
  order was fixed before the tree. A chain order by leaf, with links between
  leaves stepping to earlier clocks, removes the cause.
* The margins should follow the measured gaps: the result must keep the
  flow extraction's largest gap to sign-off (7 ps at register inputs, 9 ps
  at macro inputs), and no stage should pad past its margin.
* The eight chain heads were padded against an input minimum of 0 ps that
  the shift constraints no longer use (500 ps since run 16).

Not measured: the clock tree stage's database without hold buffers still
has the 97 cells that hold repair resized. Section 4 applies each estimate
to the final netlist with a fresh global route, so it compares estimators on
one netlist and does not replay each stage.
