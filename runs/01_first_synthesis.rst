First synthesis of the full RTL
===============================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C)
against the functional constraints, with 8 lanes, registers kept as
written and only flops that have a scan twin. The tool's own summary is
kept in ``tools/logs/`` for the 8-lane and 4-lane builds compared below. Slack here rests on ideal
clocks and wires estimated from fanout.

1. Size
-------

The first run gave 67,405 cells, 20,144 of them registers, and
10,409 um2 of standard cells beside 14,196 um2 of macros. The units were
still being written, and a later build of the same units is the one
compared below. The table gives the cells of each unit of that build at 8
lanes and at 4 lanes, as ``flow/cell_counts.py`` counts them in the flat
netlist.

====================  ============  ==========  ============  ==========
Unit                  Cells, 8      Registers   Cells, 4      Registers
====================  ============  ==========  ============  ==========
u_reduction_array     22,641        3,203       10,987        1,611
u_send_unit           15,358        9,409       15,182        9,409
u_psum_store          10,750        3,323       7,428         2,811
u_schedule_unit       9,546         2,226       8,882         2,034
u_register_file       2,333         672         2,365         672
top level             1,580         0           1,441         0
u_host_port           1,320         520         1,319         520
u_rx_port             1,320         520         1,318         520
u_header_parser       901           272         764           208
u_ahb_bridge          547           183         528           183
others                42            8           41            8
total                 66,338        20,336      50,255        17,976
====================  ============  ==========  ============  ==========

The lanes cost about 2,900 cells each. The output FIFOs of the send unit
(two of 16 beats in flops) hold 9,409 registers and do not scale with the
lanes. At 8 lanes the design is a third above the planned 50,000 cells;
at 4 lanes it is 50,255, plus 11 macros.

2. Failing paths
----------------

The first run missed the period by 218 ps. The table lists its worst
endpoints, from the synthesis timing report.

==============================================================  ==========
Endpoint register                                               Slack, ps
==============================================================  ==========
u_schedule_unit.slot[261]                                       -218.3
u_schedule_unit.u_wait_tracker.best_age[0]                      -175.9
u_reduction_array.gen_lane[4].u_lane.u_float_wide.ex1_small[7]  -163.8
==============================================================  ==========

The schedule decision at PC and the oldest-wait search are deep logic
within one stage. The floating-point alignment in EX1 is long as well.
These are RTL paths; placement cannot recover them.
