Revision A as a metal-only change
=================================

Revision A (the 3:1 weighted round-robin of the operand arbiter) was built
again as a metal-only change on the routed base of run 37, by the new ECO
stage of specification section 16.6. Revision B stays an all-layer change
(run 40).

1. Stage
--------

The stage takes the change from synthesis of the patched RTL as before.
The netlist update runs on the routed base in a session that saves
nothing, with the patched netlist carrying the base's flops, chains and
spares, and the updated netlist is compared with the base's. For revision
A that gives 10 new gates, 2 new flops and one new constant, one base gate
left unused and 4 base pins moved to other nets. The new gates are written
as a module of plain assignments and mapped by synthesis onto the ten
spare gate masters alone, timed against the port arrivals of the routed
base with the cone's 150 ps added. Handed over as library cells, the gates
were kept as they were by synthesis even where they are barred, so the
cone goes over as assignments.

An assignment then gives each mapped gate and flop a free spare. It
minimizes wire length to the cone's fixed pins, weighted by the criticality
of each net, and lets a spare of another function stand in where its other
inputs sit on their non-controlling ties (an AOI22 or an XOR2 as an
inverter). Wire length alone was not a reliable guide: three single
assignments kept 110.6, 142.9 and 155.7 ps in the grant cone once routed.
The stage therefore makes 13 distinct assignments over a range of weights,
routes each in a trial that is taken back with its wires, and keeps the one
whose grant cone keeps the most slack. The trials, timed on the layout
tool's extraction, are listed below.

============  ===============  ===============
Candidate     Grant cone, ps   Setup, ps
============  ===============  ===============
0             163.7            60.8
1             132.0            29.2
2             161.9            59.1
3             134.2            42.2
4             112.5            9.6
5             117.6            14.7
6             127.6            24.8
7             164.6            61.8
8             116.7            19.6
9             163.5            60.7
10            164.4            61.0
11            136.0            33.2
12 (taken)    168.5            65.1
============  ===============  ===============

The edits are made with every cell locked. A spare's inputs leave their
ties for the cone's nets, the base gate that the change no longer uses
keeps its place with its output open and its input on the low tie of the
nearest cluster, and the base pin that the new constant drives goes onto
a cluster's high tie. Only the touched nets are routed again,
incrementally. The stage fails on any cell added, removed, moved or
resized (every instance's master, place and orientation are compared,
fillers and taps included), on a tie over 24 loads, on a routing marker
or on an antenna violation. It ran in about 2.5 minutes, most of it in the
trials.

2. Results
----------

The table gives the revision against its base, on the sign-off extraction.

=====================================  ==============  ==============
Figure                                 Base (37)       Revision A (39)
=====================================  ==============  ==============
Cells added / removed / resized        (base)          0 / 0 / 0
Cells moved                            (base)          0
Grant cone slack, ps                   263.4           181.9
Setup at SS, ps                        +74.9           +74.1
Hold at FF, ps                         +4.9            +4.8
Nets touched (new, emptied)            (base)          35 (18, 1)
Nets rerouted                          (base)          36
Longest new net                        (base)          31.7 um
Longest touched base net               (base)          109.5 um
Spares used                            (base)          22 of 990
Tie loads, most                        23              23
=====================================  ==============  ==============

The spares used are 2 flops, 5 inverters, 3 NOR2, 3 OAI21, 2 AOI21,
2 NAND2 and an OAI22, with an AOI22 and an XOR2 standing in as inverters,
and two ties that now hold base pins. Sixteen of them lie in the cluster
spare_11 in the square beside the operand arbiter, three in spare_09 and
one in spare_03. The touched nets are the 18 new nets ``eco_a_net_0`` to
``eco_a_net_17``, the base nets ``net2134``, ``net7742``, ``net5853``,
``net5843``, ``net6725``, ``net6682``, ``_3334_``, ``_4320_``, ``_4324_``
and ``u_operand_arbiter._010_``, the two spare flops' scan links, and the
tie nets of spare_03, spare_09 and spare_11 that lost or gained pins. The
two new registers are spare_11_flop_0 and
spare_11_flop_1, which keep their clock leaf and their places in the
chains. The unused base gate is u_operand_arbiter._026_. The picture
``runs/eco_a_region.png`` outlines the spares taken and draws the touched
nets' wires.

The sign-off run of the release record (run 41) timed the revision at
every corner in both modes, as listed below (setup and hold slack, ps).

==============  ====================  ====================
Corner          Functional            Scan shift
==============  ====================  ====================
SS              +74.9 / +20.4         +729.9 / +34.1
TT              +223.3 / +10.2        +854.6 / +20.3
FF              +287.8 / +4.7         +922.3 / +5.5
==============  ====================  ====================

3. Checks
---------

``signoff run signoff/scan_engine_eco_a.toml --only frozen,equiv,routing``
passed its three checks, with ``[frozen]`` keeping ports, pins, pin order,
outline, clock tree, placement and base layers and no exception, since the
new registers are spare flops. The sign-off command's equivalence accepted
the spare flops under their own names. The project's own equivalence
proves the final netlist equal to the patched RTL once the spare flops are
renamed to the registers that they hold (``REGISTER_MAP``, see
``tools/README.rst``); without the names it ended without an answer. The
own checks passed, among them the scan shift through all eight chains and
the spare check, which exempts the 20 spares and two ties that the change
took. The GDS layer comparison with the base found 12 of 45 layers
changed, M2 to M7 and V1 to V6, and every base layer (M1, V0, LIG, LISD and
all front-end layers) the same. That comparison was seen to fail on a copy
of the base's GDS with one NAND2 moved by a site, made by a script outside
the project, where 16 layers differ and 14 of them are base layers, and on
release 1.3's all-layer revision A, where 9 of its 24 changed layers are
not metal or via layers. It took about 140 s on two threads.

4. Weaknesses
-------------

The trials rank candidates by the grant cone alone. One candidate cut the
design's setup slack to 9.6 ps, and nothing but the ranking keeps such a
candidate out. The trials time on the layout tool's extraction, which read
the cone 13 ps lower than sign-off here. Synthesis's estimate of the
cone ignores the distance to the clusters (about 18 um), so its port
slacks are optimistic. Moving the touched nets over 10 um to M4 to M7 kept
less slack (153.5 against 155.7 ps on one assignment) and rerouted nine
untouched nets, so the stage does not use routing layers as a lever. The
unused gate's input ties to a cluster about 21 um away. The antenna and
DRC checks of the sign-off command were not run in this run; they run in
the release record.
