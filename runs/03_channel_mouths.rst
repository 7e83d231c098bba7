Lower density over the channel mouths (rejected)
================================================

The routing congestion map of the placed design (global route, two
rounds) showed its hot band just above the partial-sum macros, where the
bank read muxes of each read port gather the data of four banks from two
channels, and a hot spot at the top of the context macro's channel. The
trial global route agreed: 16,512 tracks of overflow in its first routes,
9 gcell edges still over capacity at its end, and the tightest gcell at
(37.6, 47.9) um, the top of the context channel, at 98% of what detailed
routing can fill. The router's lines of these runs are kept in
``tools/logs/congestion_runs.txt``.

1. Change
---------

During global placement, a band 8 um tall above the partial-sum macros
and a square over the context channel's mouth were held to 45% density,
against a target of 62%, and released before legalization. Netlist and
all other settings were those of the baseline.

2. Result
---------

The table compares the baseline with the change.

==========================  ===========  ===========
Figure                      Baseline     Mouths
==========================  ===========  ===========
Worst setup slack, ps       -189.2       -142.3
Total negative slack, ps    -23,809      -19,298
Worst hold slack, ps        23.4         23.5
First-route overflow        16,512       19,435
Final overflow, edges       9            17
Wire length, um             977,351      989,378
==========================  ===========  ===========

The lower density pushed the mux logic up and away from the channels, so
the same wires ran longer and crossed more of the band. Overflow and wire
length both grew. The better slack comes from where one wide net
(``lane_control``) happened to land, and says nothing about the change.

3. Decision
-----------

Rejected and removed. The gathering of four banks is in the plan's data
flow, and the router cleared the band in both runs.
