Chains by leaf and measured hold margins (release 1.1 base)
============================================================

The base of release 1.1 is the RTL, synthesized netlist, floorplan and
placement of run 16. Only the clock tree and route stages changed, after the
measurements of run 20: the scan chains are stitched again by clock leaf once
the tree stands, and hold repair works to margins taken from the measured
estimate-to-extraction gaps. Four layouts were built from the clock tree
stage on, judged first on the clock tree stage's short paths and buffers
and then on a slack and electrical sign-off run each.

1. Cause
--------

In run 16 the chains followed location alone. 63% of the links joined two
leaves, and every link short of the 10 ps margin did (run 20, section 2).
The stages' margins were round figures, and the repair padded ends that met
them narrowly too. The clock tree stage's log of run 16 shows the result:

.. code-block:: text

   hold short: SI within margin 2347
   hold short: SI failing 465
   [INFO RSZ-0032] Inserted 4625 hold buffers.

2. Fix
------

``flow/scan_restitch.tcl`` runs in the clock tree stage once the clocks are
propagated. Each domain's leaves go whole to its chains, dealt in strips
across the core by their centres, so that chain lengths differ by less than
the largest leaf. Within a chain the leaves go in bands of 5 ps of fast
corner latency from the latest to the earliest, up and down the strip, so a
link between leaves never meets a capture clock more than one band later.
Each chain keeps its scan pins, its clock domain and its synchronizer pairs.
The chain file comes from this stage now.

The hold margins were set from run 20. The finished layout must keep the
largest gap of the flow's extraction to the sign-off extraction, 7 ps at
register inputs and 9 ps at macro inputs. The earlier stages add their median
optimism over the flow's extraction, which is 2 ps at macro inputs on the
placement estimate and nothing elsewhere. The margins are given to the
repair as extra hold uncertainty on the capture clock pins, in the layout
session only, and the repair aims at -0.1 ps so that it pads no end beyond
them. The route stage keeps 15 ps of setup in hand on global routes, which
read setup about 25 ps worse than the sign-off extraction.

Two more faults were found on the way. The flow still timed the scan
inputs against an input minimum of 0, so the eight chain heads were padded
by about 130 ps each; the layout session now uses the shift constraints'
500 ps. Without that padding, setup repair removed the buffers of three scan
inputs, and the electrical check failed on run 21c:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[7]

The scan input buffers are marked do-not-touch since run 21d.

3. Runs
-------

The table gives each layout's hold buffers, the clock tree stage's short
paths, and the final figures. Areas are the flow's design area with macros
and taps. Run 21a built its clock tree stage on eight threads by itself;
the others ran under ``make final``, which gives the stage the router's four.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          Run 16      21a         21b         21c         21d
==============================  ==========  ==========  ==========  ==========  ==========
Chains by leaf                  no          yes         yes         yes         yes
Hold margins, CTS (reg/macro)   10          10          7/20        7/11        7/11
Hold margins, route             5           5           6/14        7/9         7/9
Hold margins, extracted         2           2           7/9         7/9         7/9
Links between leaves            10,272      643         643         643         643
Hold buffers, CTS stage         4,819       1,777 (1)   3,473       2,798       2,799
Hold buffers, final             9,940       4,497       4,137       3,671       3,779
Flow setup at SS, ps            +31.2       +23.4       +49.7       +59.1       +54.3
Flow hold at FF, ps             +9.7        +14.9       +8.6        +4.0        +8.6
Design area, um2                25,472      25,061      25,022      24,970      24,972
Sign-off setup at SS, ps        +41.6       +31.7       +63.7       +62.5       +61.8
Sign-off hold at FF, ps         +8.8        +13.9       +3.9        +8.0        +7.9
Electrical check                pass        pass        pass        fail        pass
==============================  ==========  ==========  ==========  ==========  ==========

Short ends at the clock tree stage, counted against each run's own margin
before its hold repair, fell from 2,812 scan inputs in run 16 to 14 in run
21a and 3 in run 21d, while data inputs stayed near 860 to 945 and macro
inputs near 140 (250 in run 21b). (1) Run 21a's count is that of its hold
repair alone; the log of its setup pass, which also adds hold buffers, was
not kept.

Run 21b's macro margin of 20 ps, the 95th percentile of the placement
estimate's optimism, put 1,270 hold buffers on macro inputs at the clock tree stage, so
run 21c took the median instead, as section 2 describes. Run 21d is the
base of release 1.1.

4. Where the hold buffers stand
-------------------------------

The measurements of run 20, repeated on run 21d, are compared below.

=====================================  ==============  ==============
Figure                                 Run 16          Run 21d
=====================================  ==============  ==============
Hold buffers, all                      9,940           3,779
on scan inputs                         6,603           110
on data inputs                         2,785           2,804
on macro inputs                        466             842
other or mixed                         86              23
Hold buffer area, um2                  806.6           301.4
Standard-cell area, um2                11,111.7        10,611.4
Chain links between leaves             10,272          643
Links failing before repair (FF)       466             0
Links within 10 ps before repair       2,347           6
Flop-to-flop link distance, mm         22.2            66.5
Power at SS, total, mW                 82.600          82.657
clock network                          2.172           2.176
flops                                  6.013           6.041
hold buffers                           0.329           0.301
other combinational                    6.334           6.386
macros                                 67.751          67.753
Leakage, mW                            1.597           1.591
Wire length, mm                        758.0           801.7
=====================================  ==============  ==============

On run 21d the flow's own extraction read the 12,241 endpoints under 30 ps
at most 3.2 ps more kindly than the sign-off extraction at register inputs
and 9.3 ps at macro inputs, against margins of 7 and 9 ps. The one macro
input beyond its margin (``u_bank0_lo`` ``wd_in[6]``) kept 29.9 ps at
sign-off, and the worst hold slack at FF was +7.9 ps.

The hold buffers on scan inputs are gone, and with them most of the
buffers' area. Macro inputs took 842 buffers against 466: the clock tree
stage put 743 of them in at its 11 ps margin, where run 16 put 388 at 10 ps,
so the macro margin there is the next figure to lower. The power did not
follow the area. The hold buffers drew only 0.33 mW in run 16, and three
effects of the change take back what their removal saves. The chains' links
between leaves are longer (44 mm more wire from flop to flop), which the
flops' outputs pay (+0.03 mW of their switching); the remaining hold buffers
sit on data and macro paths that switch more than scan links (+0.04 mW of
their switching); and the setup repair leaves a few hundred more logic cells
in LVT from one run to another. The goal of staying below 82.6 mW is missed
by 0.06 mW.

What limits the count now is data paths between flops on different leaves,
whose capture clock comes later, as on run 16 (995 data inputs fail before
repair on both). They are functional paths, so the chain order cannot help,
and only a tree with less skew between neighbouring leaves would.

5. Further attempts on power
----------------------------

Two more layouts were built after the record run of release 1.1 had started,
on the same sources, each with one change, and timed by the slack and power
checks. Neither is released. The table compares them with run 21d.

==============================  ==========  ==========  ==========
Figure                          21d         21e         21f
==============================  ==========  ==========  ==========
Change                          (release)   links       margin
Flop-to-flop link distance, mm  66.5        57.3        66.5
Hold buffers                    3,779       3,930       3,785
Flow setup at SS, ps            +54.3       +33.6       +27.4
Sign-off setup at SS, ps        +61.8       +43.1       +36.6
Sign-off hold at FF, ps         +7.9        +7.1        +7.1
Power at SS, mW                 82.657      82.624      82.666
==============================  ==========  ==========  ==========

Run 21e goes within each latency band to the nearest leaf and enters each
leaf from the side where the chain comes in, which cut the link distance by
9 mm and the flops' switching by 0.02 mW. Run 21f kept 5 ps of setup on
global routes in place of 15 ps, and its power rose, so the setup margin is
not what costs the power. The best figure, 82.62 mW, still misses the goal,
which stays open in ``signoff/pending`` with what limits it. A chain order
that keeps links between leaves as short as run 16's, and a hold margin at
macro inputs nearer the final 9 ps, are the steps that remain.

6. Not checked
--------------

Each layout was judged by the slack and electrical checks alone until the
release runs (run 23). Run 21a's clock tree stage ran on eight threads, so
its figures cannot be repeated under ``make final``.
