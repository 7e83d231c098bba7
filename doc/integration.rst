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
``core_rst_n``    Asynchronous, at any time        Asynchronous, at any time       8 core cycles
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

=================================  ============  ===========  ============  ==================
Ports                              Clock         Input delay  Output delay  Reference
=================================  ============  ===========  ============  ==================
``rx_*``, ``tx_*``                 core_clk      500 ps       450 ps        Mean clock arrival
``host_in_*``, ``host_out_*``      core_clk      600 ps       600 ps        Mean clock arrival
``ahb_*``, ``irq``                 fabric_clk    1,000 ps     1,000 ps      Clock pin
``fabric_rst_n``                   fabric_clk    1,000 ps                   Clock pin
Every port, scan shift             both, 10 ns   500 to 3,000  3,000 ps      Clock pin
=================================  ============  ===========  ============  ==================

``core_rst_n`` is asynchronous and has no budget. ``scan_en`` must be low in
functional mode.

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
specification describes, before it uses ``LATE_LIMIT``.
