=============================
scan_engine integration notes
=============================

1. Design
=========

``scan_engine`` is a hard block holding one collective-offload scan engine,
and the NIC places one per port. It sits between the receive and transmit
pipelines on its west edge and host DMA on its east edge, with AHB-Lite,
``irq``, clocks, resets and scan on its north edge. It is handed over as GDS,
LEF, Liberty, a netlist, SPEF, the SDC of each mode and the pin order file.
Its ports and registers are given in the interface specification and its
function in the specification. This document gives what the chip and its
software must honor.

The block is built with 4 lanes, and its RTL supports 8 as well. At 4 lanes
the engine takes at most 115.2 Gb/s of payload at 900 MHz, below the 200 Gb/s
port rate, which the requirements accept for fewer lanes. The receive pipeline
and host DMA then see back-pressure on ``rx_tready`` and ``host_in_tready``
when they offer more. Software reads the lane count from the ``ID`` register,
0x5C4E0104 at 4 lanes and 0x5C4E0108 at 8.

2. Software
===========

2.1 Programming order
---------------------

A communicator is brought up on every rank in the order below. After a core
reset the engine is disabled and all communicators are inactive.

1. Write the destination header of each partner rank ``q`` into rank-map
   entry ``(map_base + q) mod 512`` with ``MAP_INDEX``, ``MAP_DATA_LO``,
   ``MAP_DATA_HI`` and ``MAP_CMD``.
2. Write the static words of the context entry with ``CTX_DATA0`` to
   ``CTX_DATA2`` and ``CTX_CMD``.
3. Set ``CONTROL.ENABLE`` once, after the first communicator is programmed.
4. Set the communicator's bit in ``ACTIVE_LO`` or ``ACTIVE_HI``. Each rank
   then starts at collective sequence number 0.
5. Start collectives by sending host frames.

The context and rank-map entries of a communicator are changed only while it
is inactive on this engine. A change made while it is active takes effect
between two frames and breaks the collective in progress. The macros are not
cleared by a reset, and their contents are not trusted after one, so steps 1
and 2 are repeated after each core reset.

2.2 Collectives
---------------

Software must not start collective ``n+2`` on a communicator before collective
``n`` has completed on every rank. Each engine accepts frames of its current
collective and the next one only, and drops frames two collectives ahead,
which leaves that collective hung. Completion is seen on each rank as an
``EVENT`` with ``ERROR`` clear, or as ``IRQ_STATUS.DONE``.

A collective that fails (``EVENT`` with ``ERROR`` set) stops its communicator
on that rank. Software restarts it on every rank in the order below.

1. Clear the communicator's active bit on every rank.
2. Quiesce the senders of the aborted collective. No frame of it may still be
   in the network, in a host DMA queue or in the receive pipeline of any rank.
3. Set the active bit again on every rank, which restarts all ranks at
   sequence 0.

Step 2 is needed because the engine does not fence off the aborted
collective. A frame of it that arrives after step 3 can carry sequence 0 or 1,
and the restarted collective then takes it as its own, which corrupts the
result or drops the later frame that it stands in for.

The engine checks neither that a received frame comes from the partner of its
step nor that the context gives each step a park entry (specification,
section 2.2). The rank maps, contexts and network routes that software sets
up must keep both.

3. Resets
=========

The two resets are independent, and either can be asserted alone, together
with the other, or in any order. Their rules are given below.

================  ===============================  ==============================  =================
Reset             Assertion                        Release                         Minimum length
================  ===============================  ==============================  =================
``core_rst_n``    Asynchronous, at any time        Asynchronous, at any time       8 core cycles, 9 in
                                                                                   the 1 GHz grade
``fabric_rst_n``  Asynchronous, at any time        On a rising edge of             3 fabric cycles
                                                   ``fabric_clk``, within 1.0 ns
================  ===============================  ==============================  =================

The lengths are derived in the specification (section 8.4) and hold for each
reset alone and for both together.

A core reset cuts any frame under way on ``tx`` and ``host_out``. Its
``tvalid`` falls without ``tlast``, and the next beat on that stream is the
header of a new frame. The transmit pipeline and host DMA must discard a
partial frame from this block when ``core_rst_n`` is asserted, either by
sharing the reset or by detecting it. While the core domain is in reset,
``rx_tready`` and ``host_in_tready`` are low, and beats taken in the three or
four cycles between the assertion of ``core_rst_n`` and the internal reset
are lost.

4. Clocks and port timing
=========================

The core clock tree of the block has an insertion delay of at most 350 ps and
a skew of at most 80 ps. The receive, transmit and DMA neighbors must build
their trees to the same insertion delay, so that the paths between them
balance. The stream ports are timed from the mean clock arrival on that basis.
The fabric clock is not balanced to this block, so the AHB-Lite ports and
``irq`` are timed from the ``fabric_clk`` pin.

The port budgets are listed below as the delay that the outside takes of the
clock period. Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``
and each output to see 4 fF.

=================================  ============  ================  ============  ==================
Ports                              Clock         Input delay       Output delay  Reference
=================================  ============  ================  ============  ==================
``rx_*``, ``tx_*``                 core_clk      500 ps            450 ps        Mean clock arrival
``host_in_*``, ``host_out_*``      core_clk      600 ps            600 ps        Mean clock arrival
``ahb_*``, ``irq``                 fabric_clk    1,000 ps          1,000 ps      Clock pin
``fabric_rst_n``                   fabric_clk    1,000 ps                        Clock pin
Every port, scan shift             both, 10 ns   500 to 3,000 ps   3,000 ps      Clock pin
=================================  ============  ================  ============  ==================

``core_rst_n`` is asynchronous and has no budget. ``scan_en`` must be low in
functional mode. In scan shift it is timed against both clocks, since it
reaches the scan flops and clock gates of both domains, so a change between
shift and capture may come anywhere in the window after an edge of either.

The 1 GHz grade takes the same delays in picoseconds from a 1.0 ns core
period, so a stream port keeps less of the period inside the block: 467 ps
from receive and transmit inputs, 517 ps to their outputs and 367 ps each
way on the host streams (specification, section 14.2). The neighbors of the
grade must meet the outside delays of the table at 1 GHz.

5. Power
========

The block's grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh.
The chip must feed each rail onto the block's M9 straps at points no more than
40 um apart. Static IR drop within the block, counted from those feed points,
stays within 2% of the supply per rail at SS with the workload's power and
these macro allowances: 4 mW for each of the eight 256x128 macros and 2.5 mW
for each of the three others. The chip's own drop up to the feed points is
outside that budget. Signals of the block route up to M7, and M8 and M9 carry
power.

6. Pins and test
================

Receive and transmit pins are on the west edge, the host streams on the east
edge, and AHB-Lite, ``irq``, clocks, resets and scan on the north edge. The
stream pins use M4 and M6. The pin order file gives each pin's edge and
position, and the neighbors' pins should follow it so that the 256-bit buses
route straight.

Scan has 8 chains, ``scan_in[6:0]`` to ``scan_out[6:0]`` in the core domain
and ``scan_in[7]`` to ``scan_out[7]`` in the fabric domain, shifted with both
clocks at 100 MHz.

7. Revisions
============

Three revisions are built from one placed and routed base. Revisions A and B
each change the base by a script on its routed database and are not combined.
The table lists what each one changes.

========  ===============================================  ==============================
Revision  Change                                           Condition for use
========  ===============================================  ==============================
Base      Strict network priority in the arbiter           None
A         3:1 weighted round-robin between network and     Approval of the DMA neighbor,
          host frames (specification, section 13.2)        since host contributions can
                                                           wait behind up to three
                                                           network frames under load
B         Late-rank flag on ``irq``, ``LATE_LIMIT``        Next stepping
          register (specification, section 13.3)
========  ===============================================  ==============================

Every pin, its position and the port budgets are the same in all three
revisions. The driver software must check for revision B, as the
specification describes, before it uses ``LATE_LIMIT``. In revision B an
``ACTIVE`` write is answered only once the wait tracker's scan has read its
half (interface, section 4.5), so a collective that fails meanwhile is
activated again by a write that gives its bit as 1. Software that stops communicators while others may
fail reads ``EVENT`` after the write.

From release 1.4 the base carries 45 clusters of spare cells
(specification, section 16), and revision A is a metal-only change on them:
it takes 20 spare gates and flops and two spare ties, reroutes 37 nets and
changes only the M2 to M7 and V1 to V6 masks of the base (run 39), so it
can follow the base layers once the DMA neighbor approves it. Revision B
stays an all-layer change and keeps every spare (run 40). The spare cells
carry no signal, so they are invisible at the ports.

Each revision is built by ``make eco`` from the routed base. In release 1.4
the base is the layout with spares of run 37. In release 1.2
it was the layout built from the sources of commit 4aa67aa (run 26b),
whose clock tree, route and final stages time on the sign-off extraction.
In release 1.1 it was the layout of commit a3e53a0 (run 21d), and in
release 1.0 that of commit 351e49d (run 16). The RTL,
testbench and model changes of a revision are patches in ``eco/``, applied to
a copy of the sources, and the copy is synthesized as the base is. The patched
netlist then gets the base's scan flops and chains, and each new flop is
spliced into the chain of its unit (``flow/eco_netlist.py``). The ECO stage
(``flow/eco.tcl``) has the routed base take on that netlist: cells and wires
that still compute the same signal stay, the new cells are placed in the spare
square beside their unit with every base cell locked, the new flops join the
clock leaf net that their neighbors use, and only the changed nets are routed
again. Fillers that overlap no new cell keep their names and places, and the
gaps are filled. The final views, the GDS and the own checks follow as for the
base, and the sign-off configuration of each revision freezes the base's
ports, pins, pin order, outline and clock tree. Revision A's stage
(``flow/eco_metal.tcl``) instead maps the changed cones onto free spares
with every cell locked and routes only the touched nets, and its sign-off
configuration also freezes the placement and the base layers.

8. Hand-off views
=================

8.1 Views
---------

Each revision is handed over as the views below, which ``make handoff``
writes into ``build/handoff/REVISION/`` for the base, ``eco_a`` and
``eco_b`` revisions, and ``make handoff-base`` (or ``handoff-eco_a``,
``handoff-eco_b``) for one of them. The views are taken from the revision's
routed layout as it stands, which the make target never rebuilds, and none
of them is kept in the repository.

=================  ==========================================  ==========================================
View               File                                        Made by
=================  ==========================================  ==========================================
Layout             ``scan_engine.gds``                         Copy of the revision's final GDS
Abstract           ``scan_engine.lef``                         Layout tool, from the final database
Timing models      ``scan_engine_ss.lib``, ``_tt.lib``,        Layout tool, one session per corner, from
                   ``_ff.lib``, and for scan shift             the final database and SPEF
                   ``scan_engine_shift_ss.lib``, ``_tt.lib``,
                   ``_ff.lib``
Netlist            ``scan_engine.v``                           Copy of the final netlist
Parasitics         ``scan_engine.spef``                        Copy of the final SPEF
Constraints        ``scan_engine_func.sdc``,                   Timer, from the committed constraints on
                   ``scan_engine_shift.sdc``                   the final layout at SS
Pin order          ``scan_engine_pins.txt``                    ``flow/pin_table.py``, from the final DEF
Timing reports     ``timing/MODE_CORNER_summary.txt``,         Timer, one session per mode and corner,
                   ``_setup.txt``, ``_hold.txt``               func and shift at SS and FF
IR drop            ``scan_engine_ir_drop.txt``                 The revision's own sign-off run
Model comparison   ``model_compare.txt``                       Layout tool and ``flow/model_compare.py``,
                                                               models against the extracted layout
=================  ==========================================  ==========================================

The layout of each revision is read from the folders in the table below.
The make target fails when one of them lacks a file.

========  ==============================  ==================================
Revision  Layout                          Sign-off run
========  ==============================  ==================================
Base      ``build/flow/final.*``          ``build/signoff/scan_engine``
A         ``build/eco_a/flow/final.*``    ``build/signoff/scan_engine_eco_a``
B         ``build/eco_b/flow/final.*``    ``build/signoff/scan_engine_eco_b``
========  ==============================  ==================================

8.2 How each view is made
-------------------------

The GDS is the final layout merged with the kit's cell layouts. The kit has
no layout of the SRAM macros, so the GDS holds empty cells in their place,
and the chip must merge the macros' own layouts there.

The LEF abstract blocks every layer that the block uses, M1 to M9, over the
whole outline, so no wire of the chip crosses the block. The pins stand on
top of that blockage: signal pins on M4, M5 and M6 at the edges, and the
``VDD`` and ``VSS`` pins as the block's M9 mesh straps.

The timing models are written from a copy of the functional SDC without its
``set_driving_cell`` lines, which make derives at build time. The model
generator counts the clock port's driver into every arc, and on the base the
driver of ``core_clk`` added 14.4 ps to the clock-to-output delay of
``host_out_tdata[0]`` at SS. Each corner is written in a session that loads
only that corner's cell views, because with several corners loaded the fast
model takes the slow clock-to-output delays. The first three models cover
the functional mode, with ``scan_en`` held low, and the shift models are
written the same way from the shift SDC, so that they alone carry the
``scan_en`` arcs.

The timing reports and the SDC views read the committed constraints of each
mode, the final SPEF and one corner's cell views. A summary gives the worst
slack and total negative slack of setup and hold, the count of failing
endpoints, the worst path of each clock, the clock skew and the slew,
capacitance and fanout violators. The setup and hold files list the 30 worst
paths of each path group. The functional SDC places the stream ports' budgets
at the register nearest the mean clock arrival, which it finds from the
clock tree when it is read, so the SDC views are written out by the timer at
SS with that register named. They read in any timer without the sign-off
helper. At FF the timer picks another register for the same reference, and
the FF reports use that one.

The pin order lists every pin with its direction, side, layer, position
along its side and the centre of its shape in um. West and east are counted
from the south end, and north from the west end. The side is the die edge
that the pin shape touches, and the supply straps are listed as ``area``.

The IR drop report is taken from the sign-off run of the same revision and
not computed anew. It holds the drop per rail at SS from the workload's power
and the macro allowances, fed at the points of the sign-off configuration,
and the analysis log of each rail. The make target fails unless the run read
exactly the DEF that is handed over (compared by SHA-256), and it fails when
the run or its IR drop check is missing.

8.3 Checks of the views
-----------------------

The LEF and the three functional models of each revision are read back by
``make handoff-REVISION`` in a new session of the layout tool. Every one of
the 1,350 signal pins of the LEF is found in each model, and the target
fails otherwise.

The SS and FF models are compared with the extracted timing of the same
layout by ``make handoff-compare``, which ``make handoff`` runs for all three
revisions, at one input (``host_in_tdata[0]``) and one output
(``host_out_tdata[0]``). It writes ``model_compare.txt`` beside the views,
and it fails when a model, the layout or its SPEF is missing or a figure
cannot be read. Each corner of the model and of the layout is timed in a
session of its own. The model is timed in a wrapper, with a propagated
clock at its ``core_clk`` pin and the 4 fF load of the functional SDC. The
layout is timed with its SPEF and the functional SDC without drivers, with
the port delays set to 0 from the ``core_clk`` pin and the clock
uncertainty taken off, once with the SDC's derates and once without. Setup
and hold are the times before and after the clock edge at the pins between
which the input must be stable.

The table below gives the figures of the base revision of release 1.2 (in
ps), from ``make handoff`` after the release run. Those of revisions A and B
differ from them by 0.1 ps at most. The extracted clock-to-output delays
without derate are those of the models within 0.1 ps (435.7 / 1.05 = 415.0).

=====================  ======  ========================  =======  =========  =========
Port                   Corner  Figure                    Model    Extracted  No derate
=====================  ======  ========================  =======  =========  =========
``host_in_tdata[0]``   SS      Setup                     -3.8     -3.8       -23.3
``host_in_tdata[0]``   SS      Hold                      144.3    144.3      128.7
``host_out_tdata[0]``  SS      Clock to output, late     414.9    435.7      414.9
``host_out_tdata[0]``  SS      Clock to output, early    380.7    361.8      380.8
``host_in_tdata[0]``   FF      Setup                     -23.3    -23.3      -33.7
``host_in_tdata[0]``   FF      Hold                      95.2     95.2       86.7
``host_out_tdata[0]``  FF      Clock to output, late     217.8    228.7      217.8
``host_out_tdata[0]``  FF      Clock to output, early    204.8    194.7      204.9
=====================  ======  ========================  =======  =========  =========

The setup and hold checks of the models agree with the extracted figures
as derated, while their clock-to-output delays agree with the extracted
figures without derate. The input checks therefore already carry the
block's OCV derate, and the chip must derate the block's output arcs
itself. The input path of ``host_in_tdata[0]`` is shorter than the clock
insertion delay at its register, so the input must be held well after the
edge.

The handed-off SPEF is the sign-off extraction of the final DEF, made by
``flow/extract.tcl`` with the kit's rules file and via resistance, and the
final stage fails unless every net with a load is annotated. The 26 drivers
that have no net in it are unused input ports and unused carry outputs of
adder cells, which drive nothing. The timing reports of each mode and
corner read that SPEF before the SDC, as sign-off does, since the SDC picks
each stream port's reference register by the mean clock arrival.
``make handoff`` then compares the worst setup and hold slack of every
report with the sign-off run of the same layout (``signoff_slack.txt``
beside the views, written by ``flow/handoff_slack.py``) and fails on a
negative slack or a difference of more than 5 ps. The figures of release
1.2 are given in run 28.

In release 1.1 the handed-off SPEF was the layout tool's own extraction,
which reads 8% more capacitance, and revision B's reports read -7.9 ps
at SS on ``u_register_file.response_rdata[3]`` and ``[4]``, where sign-off
read +19.1 ps (design review, R11).

8.4 Not checked
---------------

The points below were not checked or rest on estimates.

* Every figure that involves the SRAM macros rests on their typical-only
  views under the SDC's wider derate, at every corner, and is an estimate.
  This holds for the models, the timing reports and the IR drop.
* The model generator leaves out path exceptions written with ``-to`` or
  ``-through``, such as the bound on ``scan_out``, so the models may read
  tighter than the block. The TT model was read back but not compared with
  any timing.
* The LEF abstract was not compared with the GDS, and it carries no antenna
  data. The SDC views were not compared line by line with the committed
  constraints.
* The SPEF comes from the kit's one set of extraction rules, as sign-off's
  does, which serves every corner.
* The comparison of the models with the layout covers one input and one
  output of each revision. The arcs of the other ports were not compared.
