Routed timing on the sign-off extraction (release 1.2 base)
===========================================================

The base of release 1.2 keeps the RTL, synthesized netlist, floorplan and
placement of release 1.1. The clock tree, route and final stages changed
after the measurements of run 24, and the base was built again from the
clock tree stage (run 26b), judged at the clock tree stage and on global
routes, then by the slack, electrical and power checks of the sign-off
command and the project's own checks.

1. Cause
--------

Run 24 compared the flow's SPEF of the 1.1 layouts with the sign-off
extraction net by net. The layout tool's own extraction, given the same
rules file, reads 8% more capacitance on the same wires, and neither
the cut layers' resistance nor its extraction options move it. Setup
therefore read worse in the flow, by 7 to 27 ps at SS, and single short
paths either way by up to 16 ps. Revision B's
register read path read -7.9 ps on the handed-off SPEF and +19.1 ps at
sign-off. Hold repair on that extraction needed margins of 7 ps at register
inputs and 9 ps at macro inputs to cover the gap, and the clock tree stage
11 ps at macro inputs on top (run 21, section 2).

The extraction that the sign-off command runs is the open extractor of
OpenROAD on the final DEF, with the kit's via resistance set on the cut
layers (``parasitics/SS.tcl`` of a sign-off run). Run on the same DEF by
``flow/extract.tcl``, it gives a SPEF that equals the sign-off's line for
line on the 1.1 base and on revision B, save for the date in the header.

2. Fix
------

* The route stage writes its DEF after detailed routing, extracts it with
  ``flow/extract.tcl`` and repairs hold on that SPEF with 2 ps kept at
  every input, for the wiring that the router mends around new cells.
* The final stage writes the hand-off SPEF the same way, reads it before
  the SDC, since the SDC picks each stream port's reference register by
  the mean clock arrival, which sign-off takes on extracted wires, and
  fails unless every net with a load is annotated.
  The 26 drivers without a net in the SPEF are unused input ports and
  unused carry outputs, which drive nothing.
* The ECO stage times the base on its hand-off SPEF, and the routed change
  on a new extraction (run 27).
* With the last repair on sign-off's own parasitics, the earlier stages
  repair to the median optimism of their estimates measured in run 20: 1 ps
  at register inputs and 6 ps at macro inputs at the clock tree stage, and
  1 and 4 ps on global routes. Their tails are left to the last repair.
* The route stage keeps its 15 ps of setup on global routes. Global routes
  read setup 26 ps worse than sign-off on run 26b (+22.8 against +48.8 ps)
  and 21 ps on run 21d, and that gap does not depend on the extraction.
* Within a latency band the chains go to the nearest leaf and enter it from
  the side where they come in, as in run 21e.

3. Stages
---------

The table gives the figures of each stage on its own parasitics (flow) and
the sign-off run of the final layout.

=====================================  ==============  ==============
Figure                                 Run 21d (1.1)   Run 26b (1.2)
=====================================  ==============  ==============
Clock tree stage, hold buffers         2,799           1,903
Clock tree stage, setup / hold, ps     -7.2 / +3.2     -3.8 / -2.3
Global route, hold buffers added       976             525
Global route, setup / hold, ps         +40.9 / +8.7    +22.8 / +4.5
Extracted wires, hold before repair    -6.0 ps         -8.8 ps
Extracted wires, hold buffers added    8               3 (8 resized)
Flow's final setup / hold (FF), ps     +54.3 / +8.6    +48.7 / +5.3
Sign-off setup at SS, ps               +61.8           +48.8
Sign-off hold at FF / TT / SS, ps      +7.9 / +15.2    +5.4 / +13.5
                                       / +27.3         / +28.0
Sign-off shift hold FF / TT / SS, ps   +11.3 / (n/a)   +5.7 / +16.3
                                       / +39.1         / +29.6
=====================================  ==============  ==============

The flow's final figures now equal the sign-off's within 0.1 ps. The worst
of the four ends that failed hold on the extracted wires,
``u_ahb_bridge.hold_wdata[4]`` at -8.8 ps, is an AHB write data register,
one of a group whose short input paths global routes read up to 21.9 ps
too kindly (``hold_wdata[7]``), the largest tail at a register input.
The clock tree stage's setup miss of 3.8 ps on a lane register was
repaired on global routes, as before.

4. Hold buffers, area, links and power
--------------------------------------

``make measure`` on run 26b and its sign-off run, against the same
measurement on run 21d:

=====================================  ==============  ==============
Figure                                 Run 21d         Run 26b
=====================================  ==============  ==============
Hold buffers, all                      3,779           2,429
on scan inputs                         110             64
on data inputs                         2,804           1,680
on macro inputs                        842             656
other or mixed                         23              29
Hold buffer area, um2                  301.4           205.3
Standard-cell area, um2                10,611.4        10,518.3
Flop-to-flop link distance, mm         66.5            57.3
Power at SS, total, mW                 82.657          82.542
hold buffers, mW                       0.301           0.189
=====================================  ==============  ==============

Macro inputs still take 190 more buffers than release 1.0's 466. The clock
tree stage puts 621 of the 656 in at its 6 ps margin, because the placement
estimate reads macro inputs 12.8 ps too kindly at the median (run 26b,
132 short macro inputs) against 6.2 ps on run 16. Other margins there were
not tried.

The link distance is 9 mm shorter than on run 21d and still 35 mm longer
than run 16's 22.2 mm, which ordered every chain by location alone. A
chain by leaf must visit each of its leaves whole and step from later to
earlier latency bands, so it crosses the core between bands. Ordering the
bands by location instead would bring back the links between leaves that
needed 6,600 hold buffers in release 1.0.

Power on the workload is 82.542 mW, below release 1.0's 82.60 mW, which
closes the miss of release 1.1. The hold buffers draw 0.11 mW less and the
rest moves by a few hundredths, as in run 21.

5. Gap that remains
-------------------

The estimate table of ``make measure`` on run 26b gives the stages'
optimism over the sign-off extraction on the 13,223 short paths at FF:

=====================================  =====  =====  =====  =====
Estimate, endpoint class               p50    p95    p99    Max
=====================================  =====  =====  =====  =====
Placement, SI                          +0.5   +1.6   +3.1   +13.1
Placement, D                           +0.8   +5.0   +7.0   +16.2
Placement, macro                       +12.8  +22.6  +25.9  +30.4
Global route, SI                       +0.8   +2.3   +3.8   +13.8
Global route, D                        +0.9   +6.2   +8.6   +21.9
Global route, macro                    +6.9   +19.6  +24.9  +38.8
Final SPEF                             0.0    0.0    0.0    0.0
=====================================  =====  =====  =====  =====

The final SPEF is the sign-off extraction, so nothing is left to cover
there. The earlier stages leave 2,770 and 5,143 short paths above their
margins, which the repair on extracted wires sees with their real slack.
On run 26b only 4 ends failed there.

6. Run 26a
----------

The first build, run 26a, read the SPEF once for each corner. The shift
scenes, which the final stage defines as scenes of their own, then had no
parasitics, and its report showed 15 failing shift hold ends at FF, down to
-11.2 ps, on bare wires:

.. code-block:: text

   scene shift_fast min worst   -11.2 failing    15  u_reduction_array.gen_lane[0].u_lane.ex2_value[5]$_DFF_P_/SI

The kit has one set of rules, so one SPEF serves every scene, and the
stages read it once for all of them since run 26b. The functional figures
of run 26a's final report equal run 26b's (+48.7 ps of setup at SS, +5.3 ps
of hold at FF).

7. Not checked
--------------

Run 26b was judged by the slack, electrical, power and frozen checks and
the own checks. The whole sign-off of the release is run 28. The clock
tree stage's macro margin was not tried at other values.
