=============================
scan_engine specification
=============================

1. Design
=========

1.1 Function
------------

The scan engine is the collective-offload engine of a 2x200G cluster NIC, and
the NIC places one per port. It computes inclusive and exclusive prefix scans
(MPI_Scan and MPI_Exscan) over the ranks of a communicator. The partner ranks'
data arrives on the receive stream, the rank's own vector on the
host-contribution stream, and results leave on the transmit stream to the
partners and on the host-result stream to host memory. A reduction array
combines 32-bit words as INT32, FP32 or paired BF16 with sum, min or max. With
the default 4 lanes it takes one 256-bit payload beat every two cycles at 900
MHz (115.2 Gb/s), and with 8 lanes one beat per cycle (230.4 Gb/s). The engine
keeps 64 communicators of up to 512 ranks, each with up to 4 segments of up to
16 beats.

The block is one flat level, ``scan_engine``, in ASAP7 at 900 MHz, of about
50,000 standard cells and 11 SRAM macros. The ports, frame formats and
registers are given in the interface specification, and chip integration rules
in the integration notes.

The lane count is the parameter ``LANES``. The requirements plan 8 lanes and
accept 4 to 8 after trial synthesis, with the cycles per beat rising in
proportion. Trial synthesis gave 66,349 cells at 8 lanes (run record
*Placement with the port bands, current RTL*) and 53,331 at 4 lanes, so the
top level builds 4 lanes, the count nearest the planned 50,000, unless
``LANES`` is set. With output FIFOs of 10 entries the counts are 49,743 at 4
lanes and 63,471 at 8 lanes (run record *Float adder stages and 10-entry
output FIFOs*, which also gives the 53,331). The per-segment waits of
section 13 raise the counts to 62,652 at 4 lanes and 76,108 at 8 lanes (run
record *Release 1.5 sign-off runs*). The RTL supports 4 and 8 lanes only.

At 4 lanes a payload slot issues as two halves in consecutive cycles. Phase 0
carries words 0 to 3 on the low macros and phase 1 words 4 to 7 on the high
macros, so that each macro is a bank of its own. Header and rank-map slots
take one cycle. Figures are given for 4 lanes, with the 8-lane figure where it
differs.

1.2 Units
---------

The units are listed below in data-flow order. Each unit is one module or a
small group of modules, one module per file.

=================================  ==========================================================
Unit                               Function
=================================  ==========================================================
``rx_port``, ``host_port``         Skid buffer at the pins
``operand_arbiter``                Picks configuration, internal, network or host frames,
                                   strict priority, grant held per frame
``header_parser``                  Header checks, context read
``context_store``                  Context macro, one entry per communicator
``schedule_unit``                  Active vector, step state, partner choice, park, replay,
                                   resend, sequence numbers, drops, wait tracking
``psum_store``                     Four banks of two 256x128 macros, or eight banks of one
                                   macro at 4 lanes, issue by halves, hazards, forwarding,
                                   write buffers, a copy of the lane controls per lane
``reduction_array``                ``LANES`` copies of ``reduction_lane``, combine and
                                   exclusive stage
``send_unit``                      Beat assembly from halves, crossbar, header build, output
                                   FIFOs and credits
``rank_map``                       Two 256x64 macros, 512 destination headers
``ahb_bridge``                     AHB-Lite slave and the request crossing
``register_file``                  Registers, interrupt, timestamp
Wrappers                           ``sram_256x128``, ``sram_256x64``, ``sram_64x256``,
                                   ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
=================================  ==========================================================

1.3 Targets
-----------

The specification's limits are listed below. Timing targets hold at SS, 0.63
V, 100 C, and hold is also met at FF.

==============================  =============================================================
Item                            Limit
==============================  =============================================================
Core clock (``core_clk``)       900 MHz (1.111 ns), setup uncertainty 33 ps, hold 8 ps
Fabric clock (``fabric_clk``)   400 MHz (2.5 ns), asynchronous, setup uncertainty 75 ps,
                                hold 8 ps
Scan shift (mode ``shift``)     Both clocks at 100 MHz (10 ns)
Latency                         14 core cycles from first beat in to first result beat out,
                                without contention
Throughput                      Array beats per cycle x 256 bit x 900 MHz x 8 / LANES at
                                least 218,880 Mb/s (95% of one beat per cycle at 8 lanes),
                                header slots counted as beats (section 5)
Core clock tree                 Insertion delay at most 350 ps, skew at most 80 ps
Threshold voltage               SLVT at most 25% of cells
Utilization                     46% at the start of placement
Static IR drop                  2% per rail at SS
Cell count                      About 50,000 planned, 100,000 at most
Routing                         Signals up to M7, M8 and M9 for power
Outline                         Rectangle of 1.5:1, fixed at RTL freeze
==============================  =============================================================

The main figures of this design are summarized below against what the limits
require of them, for the default 4 lanes and, where they differ, for 8 lanes.
Each is derived in the section given.

==================================  ==========================  ============  =========
Figure                              Design                      Required      Section
==================================  ==========================  ============  =========
Latency, first result beat          12 cycles (11 at 8 lanes)   14 cycles     6.1
Array rate, normalized to 8 lanes   230.6 Gb/s measured         218.9 Gb/s    5
                                    (230.4 Gb/s at 8 lanes)
Payload rate                        106.9 Gb/s measured,                      5
                                    115.2 Gb/s at most
                                    (230.4 Gb/s at 8 lanes)
Output FIFO depth                   10 entries                  9 entries     6.5
Cells                               62,652 (4 lanes)            About 50,000  1.1
Die outline                         242.19 x 161.46 um, fixed,  1.5:1, 46%    9.1
                                    53.3% utilization           utilization
core_rst_n minimum length           8 core cycles                             8.4
fabric_rst_n minimum length         3 fabric cycles                           8.4
==================================  ==========================  ============  =========

2. Operation
============

2.1 Communicators, collectives and segments
-------------------------------------------

A communicator is a group of ``P`` ranks numbered 0 to ``P-1``, and this
engine serves one of them, rank ``r``. A collective is one scan over the
communicator, identified by an 8-bit sequence number. The vector of a
collective is split into 1, 2 or 4 segments of ``LEN`` beats each, and each
segment runs its schedule on its own. A collective completes on this engine
when all its segments are done.

For rank ``r``, ``X`` is its own contribution (the host frame), ``A`` the
operand received from a partner, ``B`` the stored operand (own entry or
accumulator) and ``C = A ⊕ B`` the combine, where ``⊕`` is the sum, min or max
of section 3. The received operand always covers lower ranks than the stored
one, and this order fixes the floating-point result.

2.2 Context entry
-----------------

Each communicator has one 256-bit entry in the context macro. Software writes
the static part (bits 95:0) through ``CTX_DATA0`` to ``CTX_DATA2``, and only
the engine writes the dynamic part. The static part is laid out as follows.

=================  =======  =============================================================
Field              Bits     Meaning
=================  =======  =============================================================
size               9:0      Ranks ``P``, 1 to 512
rank               18:10    This engine's rank ``r``, below ``P``
schedule           19       0 sequential, 1 recursive doubling
dtype              21:20    0 INT32, 1 FP32, 2 BF16 pair
op                 23:22    0 sum, 1 min, 2 max
exclusive          24       1 for an exclusive scan
seg_log2           26:25    Segments ``2^seg_log2``, 0 to 2
beats_log2         29:27    Frame length ``LEN = 2^beats_log2``, 0 to 4
psum_base          41:32    First partial-sum entry of the region, aligned to its size
slots_log2         44:42    Entries per beat and parity ``2^slots_log2``, 2 to 5
map_base           53:45    Rank-map index of rank 0, rank ``q`` at
                            ``(map_base + q) mod 512``
=================  =======  =============================================================

The dynamic part is laid out as follows.

=================  =======  =============================================================
Field              Bits     Meaning
=================  =======  =============================================================
sequence           103:96   Current collective
reserved           111:104  Never set by the engine. A poisoned collective stops
                            its communicator instead (section 2.10).
segment records    255:112  Eight records of 18 bits, record ``i`` at bits
                            ``112+18i+17 : 112+18i``, ``i = parity x 4 + segment``
=================  =======  =============================================================

Each segment record holds the step state of one segment in one parity.

========  ======  =====================================================================
Field     Bits    Meaning
========  ======  =====================================================================
own       0       The rank's contribution is stored
step      4:1     Next step to receive, or, once the value is final, the next send step
park      14:5    One bit per step 0 to 9, set while a frame for that step is parked
sending   15      The value is final and resends remain
done      16      The segment is done for this collective
early     17      The contribution came while this parity was the next collective. It
                  is stored, and its sends wait for the host replay (section 2.6).
========  ======  =====================================================================

Software must keep these rules, or the communicator's results are not defined.
The schedule needs at most 10 steps (section 2.4), and each step needs a park
entry, so ``2^(slots_log2-1)`` must be at least the step count ``S``. The
region (section 4) must lie inside the 1024 entries, and the regions of active
communicators must not overlap. Rank-map entries ``map_base`` to ``map_base +
P - 1`` (modulo 512) must hold the partners' destination headers, and
communicators can share the 512 entries by their bases. The engine checks
none of these rules.

2.3 Activation and the fresh bit
--------------------------------

A communicator takes frames only while its bit in the 64-bit active vector is
set. The vector is held in flops and cleared by a core reset, which therefore
aborts all collectives. The macros are not cleared by a reset, and their
content is not trusted after one.

Setting a bit (0 to 1) also sets the communicator's fresh bit, held in flops.
While fresh is set, every decision and context read of the communicator takes
the dynamic part of the entry as zero (sequence 0, all records clear). Only
the decision in PC that used fresh and writes the entry back clears it, so a
context read or a dropped frame leaves it set. When an activation and such a
decision of the same communicator fall in one cycle, the activation wins and
fresh stays set. All ranks of a communicator therefore start at sequence 0
after activation. Clearing a bit stops the communicator and discards its
queued internal work, and a poisoned collective clears its bit (section 2.10).

2.4 Schedules and partners
--------------------------

The context selects the sequential or the recursive-doubling schedule.
Recursive doubling is used in one of two forms, chosen by the operation:

* the W form, for inclusive scans and for the exclusive INT32 sum,
* the shifted form, for exclusive FP32 and BF16 scans and exclusive INT32
  min and max, whose results cannot be had by subtracting ``X``.

At step ``k`` a rank receives from ``r - d(k)`` and sends to ``r + d(k)``,
under the conditions in the table. Steps are numbered from 0. The step count
``S`` is 1 for the sequential schedule, ``ceil(log2 P)`` for the W form and
``1 + ceil(log2 (P - 1))`` for the shifted form, and 0 in all schedules when
``P = 1``.

=====================  =========  ===================  =========================
Schedule               d(k)       Receives at k if     Sends at k if
=====================  =========  ===================  =========================
Sequential             1          r >= 1               r + 1 < P
W form                 2^k        r >= d(k)            r + d(k) < P
Shifted form, k = 0    1          r >= 1               r + 1 < P
Shifted form, k >= 1   2^(k-1)    r - d(k) >= 1        r >= 1 and r + d(k) < P
=====================  =========  ===================  =========================

The receives of a rank form a prefix of the steps, so a rank's value is final
after its last receive, or at its host store if it receives nothing. The
largest step count is 10, for the shifted form at ``P = 512``.

The values are as follows.

* Sequential: rank 0 sends ``X``. Rank ``r > 0`` computes ``A ⊕ X`` from the
  prefix ``A`` of rank ``r - 1`` and sends it to ``r + 1``.
* W form: the value sent at step ``k`` is ``W(k)``, with ``W(0) = X`` and
  ``W(k+1) = A(k) ⊕ W(k)`` when the rank receives ``A(k)`` at step ``k``
  (``W(k+1) = W(k)`` otherwise). The final value is the inclusive prefix.
* Shifted form: at step 0 the rank sends ``X`` and stores the received
  ``X(r-1)`` as its accumulator. At step ``k >= 1`` it sends the accumulator
  and combines ``A(k) ⊕ accumulator``. The accumulator only ever holds lower
  ranks, and its final value is the exclusive prefix.

2.5 Worked examples
-------------------

The examples give, for each rank, the receives and sends as "step from rank"
and "step to rank", the resends (sends after the value is final, section 2.8),
and the final value with the order of its combines. ``Xr`` is rank ``r``'s
contribution. The first table is the sequential schedule at ``P = 4``.

+------+------------+----------+----------------------------+------------------------+
| Rank | Receives   | Sends    | Inclusive result           | Exclusive result       |
+======+============+==========+============================+========================+
| 0    | none       | 0 to 1   | X0                         | zero                   |
+------+------------+----------+----------------------------+------------------------+
| 1    | 0 from 0   | 0 to 2   | X0 ⊕ X1                    | X0                     |
+------+------------+----------+----------------------------+------------------------+
| 2    | 0 from 1   | 0 to 3   | (X0 ⊕ X1) ⊕ X2             | X0 ⊕ X1                |
+------+------------+----------+----------------------------+------------------------+
| 3    | 0 from 2   | none     | ((X0 ⊕ X1) ⊕ X2) ⊕ X3      | (X0 ⊕ X1) ⊕ X2         |
+------+------------+----------+----------------------------+------------------------+

The next table is the W form at ``P = 4`` (two steps, distances 1 and 2).

+------+------------------------------+--------------------------+----------------+--------------------------------+
| Rank | Receives                     | Sends                    | Resends        | Inclusive result               |
+======+==============================+==========================+================+================================+
| 0    | none                         | 0 to 1                   | 1 to 2         | X0                             |
+------+------------------------------+--------------------------+----------------+--------------------------------+
| 1    | 0 from 0                     | 0 to 2, 1 to 3           | none           | X0 ⊕ X1                        |
+------+------------------------------+--------------------------+----------------+--------------------------------+
| 2    | 0 from 1, 1 from 0           | 0 to 3                   | none           | X0 ⊕ (X1 ⊕ X2)                 |
+------+------------------------------+--------------------------+----------------+--------------------------------+
| 3    | 0 from 2, 1 from 1           | none                     | none           | (X0 ⊕ X1) ⊕ (X2 ⊕ X3)          |
+------+------------------------------+--------------------------+----------------+--------------------------------+

The next table is the W form at ``P = 5`` (three steps, distances 1, 2 and 4).
Rank 0 receives nothing and reaches ranks 2 and 4 by resends.

+------+------------------------------+--------------------------+----------------+--------------------------------+
| Rank | Receives                     | Sends                    | Resends        | Inclusive result               |
+======+==============================+==========================+================+================================+
| 0    | none                         | 0 to 1                   | 1 to 2, 2 to 4 | X0                             |
+------+------------------------------+--------------------------+----------------+--------------------------------+
| 1    | 0 from 0                     | 0 to 2, 1 to 3           | none           | X0 ⊕ X1                        |
+------+------------------------------+--------------------------+----------------+--------------------------------+
| 2    | 0 from 1, 1 from 0           | 0 to 3, 1 to 4           | none           | X0 ⊕ (X1 ⊕ X2)                 |
+------+------------------------------+--------------------------+----------------+--------------------------------+
| 3    | 0 from 2, 1 from 1           | 0 to 4                   | none           | (X0 ⊕ X1) ⊕ (X2 ⊕ X3)          |
+------+------------------------------+--------------------------+----------------+--------------------------------+
| 4    | 0 from 3, 1 from 2, 2 from 0 | none                     | none           | X0 ⊕ ((X1 ⊕ X2) ⊕ (X3 ⊕ X4))   |
+------+------------------------------+--------------------------+----------------+--------------------------------+

The last table is the shifted form at ``P = 5`` (three steps, distances 1, 1
and 2), as used for an exclusive FP32 scan. Rank 1 sends twice to rank 2: its
own ``X1`` at step 0 and its accumulator ``X0`` at step 1.

+------+------------------------------+--------------------------+----------------+--------------------------------+
| Rank | Receives                     | Sends                    | Resends        | Exclusive result               |
+======+==============================+==========================+================+================================+
| 0    | none                         | 0 to 1                   | none           | zero                           |
+------+------------------------------+--------------------------+----------------+--------------------------------+
| 1    | 0 from 0                     | 0 to 2, 1 to 2           | 2 to 3         | X0                             |
+------+------------------------------+--------------------------+----------------+--------------------------------+
| 2    | 0 from 1, 1 from 1           | 0 to 3, 1 to 3, 2 to 4   | none           | X0 ⊕ X1                        |
+------+------------------------------+--------------------------+----------------+--------------------------------+
| 3    | 0 from 2, 1 from 2, 2 from 1 | 0 to 4, 1 to 4           | none           | X0 ⊕ (X1 ⊕ X2)                 |
+------+------------------------------+--------------------------+----------------+--------------------------------+
| 4    | 0 from 3, 1 from 3, 2 from 2 | none                     | none           | (X0 ⊕ X1) ⊕ (X2 ⊕ X3)          |
+------+------------------------------+--------------------------+----------------+--------------------------------+

2.6 Work kinds
--------------

Each frame that reaches the array is one kind of work, listed below. A frame
takes one issue slot for its header and one per payload beat (section 5 gives
the cycles that a slot takes). "Own", "accumulator" and "park" name entries of
the frame's segment and parity in the partial-sum store (section 4).

+------------------+--------------------------------+----------------------------------------------------+
| Work             | Taken when                     | Operation and outputs                              |
+==================+================================+====================================================+
| Host store       | Host frame of the current      | C = A written to own. Sends the step-0 value X to  |
|                  | collective                     | r + 1 (sequential rank 0 and both doubling forms). |
|                  |                                | Rank 0 also sends its host result here.            |
+------------------+--------------------------------+----------------------------------------------------+
| Early host store | Host frame of the next         | C = A written to own in the other parity, and      |
|                  | collective                     | early set instead of own. No outputs.              |
+------------------+--------------------------------+----------------------------------------------------+
| Combine          | Network frame of the current   | C = A ⊕ B written to the accumulator, with B the   |
|                  | collective and step, with own  | own entry (sequential, and W form at step 0) or    |
|                  | stored                         | the accumulator. The shifted form's step 0 stores  |
|                  |                                | C = A. Sends C to r + d(k+1) if that send exists,  |
|                  |                                | and the host result when the value is final.       |
+------------------+--------------------------------+----------------------------------------------------+
| Park             | Network frame for a later      | C = A written to the park entry of its step, and   |
|                  | step, a frame for the current  | the park bit set.                                  |
|                  | step that arrives before own   |                                                    |
|                  | is stored, or a frame of the   |                                                    |
|                  | next collective                |                                                    |
+------------------+--------------------------------+----------------------------------------------------+
| Replay           | Internal, when the current     | As a combine, with A read from the park entry.     |
|                  | step's park bit is set and own | Clears the park bit.                               |
|                  | is stored                      |                                                    |
+------------------+--------------------------------+----------------------------------------------------+
| Resend           | Internal, after the final      | Sends B (the accumulator, or own for a rank that   |
|                  | value, one per remaining send  | received nothing) to the next partner.             |
+------------------+--------------------------------+----------------------------------------------------+
| Host replay      | Internal, by the service item, | Acts only while early is set. Clears early, sets   |
|                  | for a segment with early set   | own, makes the host store's sends and queues the   |
|                  |                                | replay of a parked current step.                   |
+------------------+--------------------------------+----------------------------------------------------+

A replayed final step of an exclusive INT32 sum needs three stored operands
(park, accumulator and own) against two read ports. It is issued as two
internal frames: a replay without outputs, then a final resend that passes the
accumulator to tx and ``accumulator - own`` to the host.

Internal work waits in a queue of 4 items and enters the pipeline as a
one-beat frame. Each decision queues at most one item: a follow-up replay or
resend of its own segment, or, at a completion, one service item for the new
collective. The completion queues the service item only when a record of the
new collective has early set. The service item walks the segments from
segment 0. For a segment with early set it makes the host replay, and a
follow-up that the host replay queues carries the walk on. An item of the walk
that queues nothing else passes the walk to the next segment of the
communicator. The item is laid out as follows.

=====  ============  ===============================================================
Bits   Field         Meaning
=====  ============  ===============================================================
3:0    work          1 replay, 2 resend, 4 final resend, 5 service. Code 3, a host
                     replay without the walk, is decoded but never queued.
9:4    communicator  Communicator of the item
10     parity        Parity of the collective that queued it
12:11  segment       Segment to act on
16:13  step          Step to replay or resend
17     walk          The item carries the service walk
18     discarded     Set as the item leaves the queue when its communicator was
                     stopped while it waited
=====  ============  ===============================================================

An item expands to nothing unless it is not discarded, its communicator is
active, its parity is current and its record still calls for it (for example,
the park bit of its step for a replay).

2.7 Inclusive and exclusive results
-----------------------------------

Each lane produces two values per beat, the transmit value ``C`` and the host
value, and the crossbar sends each to its output. A beat that does not go to
host_out has no defined host value, so what TX_HOST passes to tx for it is
not defined. The host value depends on the operation as the table shows.

=======================  =============  ========================================================
dtype and op             Inclusive      Exclusive
=======================  =============  ========================================================
INT32 sum                ``C``          ``C - X``, wrapping, with ``X`` the own entry
INT32 min, max           ``C``          Sequential: ``A``, the prefix received from ``r - 1``.
                                        Recursive doubling: ``C`` of the shifted form.
FP32, BF16, any op       ``C``          As INT32 min and max
=======================  =============  ========================================================

Where operand ``B`` of an exclusive INT32 sum is the own entry (the
sequential schedule, and step 0 of the W form), ``C - X`` equals ``A``, so the
engine returns the held prefix ``A`` and reads the own entry once. The
exclusive result of rank 0 is zero for all operations. Pass operations copy
bits unchanged, so a result that is a single contribution (``X0``, for
example) is returned as it arrived.

2.8 Parking, replay and resend
------------------------------

A network frame is parked when it arrives before its step is current, before
the rank's contribution is stored, or for the next collective. A parked frame
is replayed as internal work when its step becomes current and the
contribution is stored, so steps are always combined in step order and the
result does not depend on arrival order. A second frame for a parked step, or
a frame for a step already passed, is dropped.

Once a segment's value is final, each send that remains in its schedule is
issued as a resend, in step order, and the segment is done after the last of
them.

2.9 Sequence numbers, parities and completion
---------------------------------------------

The engine accepts frames of the current collective ``s`` and of the next one,
``s + 1`` modulo 256. Each segment has two records and two sets of partial-sum
entries, selected by the parity of the sequence number, so the next
collective's frames are parked and its host frames stored without touching the
current one. Frames of any other sequence number are dropped.

When all segments of the current parity are done, the sequence number
increments, the old parity's records are cleared and a completion event is
posted (``EVENT`` and ``IRQ_STATUS.DONE``). If a record of the new current
parity has early set, the completion queues the service item, which makes its
host replays (section 2.6), and those queue the replays of parked steps. The
event is posted when the last frame of the collective has been issued, and its
output beats can still be in the output FIFOs.

Software must not start collective ``n+2`` on a communicator before collective
``n`` has completed on every rank. A fast rank could otherwise send frames two
collectives ahead of a slow one, which drops them.

2.10 Drops and poisoning
------------------------

Drops and poisoning, as seen at the ports, are specified in the interface
specification (sections 3.5 and 3.6). A dropped frame changes no state. A
poisoned frame is not rolled back. Beats already combined stay in the
accumulator, results already sent stay sent, and the write-back of its header
decision stays in the context entry. The collective ends with an error event
only, and the communicator is stopped, so nothing reads the partial state
before software activates the communicator again. The context entry keeps no
error state.

A restart does not fence off the aborted collective. Its frames that are still
in flight when the communicator is activated again can carry sequence 0 or 1,
and the restarted collective then takes them as its own. Software must
therefore quiesce the senders of the aborted collective before activating the
communicator again (integration notes, section 2.2).

2.11 Protocol models
--------------------

The step, park, replay and sequence-number rules are checked by two Murphi
models, which ``make model`` runs. The message model covers both schedules at
3 and 4 ranks with back-to-back collectives and early, duplicate and late
frames, and treats any message that a state does not expect as an error. It
represents a value by the range of ranks that it covers, so it checks the
order of combines but not arithmetic, and it models one segment.

The pipeline model follows the header, context and schedule pipeline as built,
cycle by cycle. It holds the arbiter, PH, PC with its copy of the entry, a
slot register that can stall, the write-back register, the context macro with
one port, the fresh and active bits and the internal-work queue, and it runs
the service walk over two segments, register accesses, a stop and a new
activation, and the arbiter in any grant order. It checks that every decision
sees all earlier write-backs, that the queue never overflows and that every
collective completes. It shows that the forwarding of section 6.4 is the only
one needed, and that at most three items are ever queued.

3. Number formats
=================

Results are bit-exact, and the reference model follows the same rules as the
lanes.

3.1 INT32
---------

Words are two's complement. The sum wraps modulo 2^32, min and max compare
signed values, and the exclusive subtract ``C - X`` wraps.

3.2 FP32 and BF16
-----------------

A BF16 word holds two values, in bits 15:0 and 31:16, which are computed apart
with the same rules as FP32. The rules are given in the table, where the
precision is 24 significant bits for FP32 and 8 for BF16.

==========================================  ==========================================================
Case                                        Result
==========================================  ==========================================================
Input with exponent field 0                 Taken as zero of its sign (subnormals are flushed)
Any NaN input to sum, min or max            Canonical quiet NaN, 0x7FC00000 (FP32) or 0x7FC0 (BF16)
inf + (-inf)                                Canonical quiet NaN
inf + finite, or inf + inf of one sign      That infinity
Sum of finite values                        Exact sum rounded to nearest, ties to even, at the
                                            precision with an unbounded exponent
Rounded biased exponent above 254           Infinity of the sum's sign
Nonzero, rounded biased exponent below 1    Zero with the sign of the exact sum
Exact zero, operands of opposite sign       +0
(-0) + (-0)                                 -0
Min, max                                    After flushing, compare as real numbers with -0 below
                                            +0, and return the flushed smaller (min) or larger
                                            (max) operand
==========================================  ==========================================================

3.3 Pass and zero
-----------------

Pass operations (host store, park, resend, the shifted form's step 0) copy the
32-bit words unchanged, without flushing or NaN canonicalization. A zero
result is all bits 0.

4. Partial-sum store
====================

4.1 Region and entries
----------------------

The store holds 1024 entries of 256 bits in four banks. Each communicator owns
a region of it, described in its context. Each beat of each segment has two
sets of entries, one per parity, and each set has an accumulator, an own entry
and one park entry per step. The region holds ``2 x 2^seg_log2 x
2^(slots_log2-2) x 2^beat_bits x 4`` entries, where ``beat_bits = max(2,
beats_log2)``. An entry's 10-bit address is::

    group_bits = slots_log2 - 2
    entry = psum_base
          | (((((parity << seg_log2) | segment) << group_bits | group)
              << beat_bits | beat) << 2)
          | offset

The accumulator is group 0, offset 0, and the own entry is group 0, offset 1.
The park entry of step ``k`` is group ``k >> 1``, offset ``2 + (k & 1)``.
Offsets 0 and 1 of groups 1 and above are unused.

4.2 Bank mapping
----------------

The physical place of an entry depends on the entry alone::

    bank = (entry[1:0] + entry[3:2]) mod 4
    row  = entry[9:2]

Bank ``b`` is macro pair ``b``, a low half (bits 127:0) and a high half (bits
255:128). Because the beat field always starts at bit 2, the entries read for
one beat (offsets 0, 1 and 2 or 3) lie in different banks, and consecutive
beats rotate through the banks.

At 4 lanes the phase of a half selects the macro of the pair, the low one in
phase 0 and the high one in phase 1. Each of the eight macros is then a bank
of its own, with its own write buffer, and the phase bit is part of every
address that the issue stage compares. The entries read for one half lie in
different macros by the same rule.

4.3 Example
-----------

A communicator with ``psum_base`` 0x100, two segments (``seg_log2`` 1),
``slots_log2`` 3 (two groups, park entries for steps 0 to 3) and four-beat
frames (``beats_log2`` 2) owns 2 x 2 x 2 x 4 x 4 = 128 entries, 0x100 to
0x17F. The entries of beat 2 of segment 1 in parity 1 are listed below.

============  =====  ======  =======  ====  ======
Use           Group  Offset  Address  Bank  Row
============  =====  ======  =======  ====  ======
accumulator   0      0       0x168    2     0x5A
own           0      1       0x169    3     0x5A
park step 0   0      2       0x16A    0     0x5A
park step 1   0      3       0x16B    1     0x5A
park step 2   1      2       0x17A    0     0x5E
park step 3   1      3       0x17B    1     0x5E
============  =====  ======  =======  ====  ======

A replay of step 2 reads park step 2 (bank 0) and the accumulator (bank 2),
and an exclusive INT32 combine reads the accumulator and own (banks 2 and 3),
so neither meets itself in a bank. At step 0 of the W form, ``B`` and ``X``
are both the own entry, which is read once for both.

4.4 Region sizes
----------------

The region size sets how many communicators fit. The table gives three cases.

=============================================  ==========================  =======
Communicator                                   Region                      Share
=============================================  ==========================  =======
Sequential, 1 segment of 16 beats              2 x 1 x 1 x 16 x 4 = 128    1/8
Doubling, P = 64, 2 segments of 8 beats        2 x 2 x 4 x 8 x 4 = 512     1/2
Shifted form, P = 512 (10 steps), 16 beats     2 x 1 x 8 x 16 x 4 = 1024   all
=============================================  ==========================  =======

5. Issue budget and network rates
=================================

5.1 Array and payload rates
---------------------------

The array issues one slot at a time, and all kinds of work take slots. A frame
of ``LEN`` beats takes one header slot and ``LEN`` payload slots, whether it
is a host store, combine, park, replay, resend or host replay. Drops and
context accesses take no slot. The cycles that a slot takes depend on the lane
count, as the table shows.

=======  ===========  ============  ===================
Lanes    Header slot  Payload slot  Frame of LEN beats
=======  ===========  ============  ===================
8        1 cycle      1 cycle       LEN + 1 cycles
4        1 cycle      2 cycles      2 LEN + 1 cycles
=======  ===========  ============  ===================

One beat per cycle is 230.4 Gb/s (256 bit x 900 MHz). The array rate counts
every slot as a beat, header slots included, as the throughput goal does. The
payload rate counts payload beats only. While the array is busy, the rates are
those below.

=======  ========================  ========================  ============  ============
Lanes    Array beats per cycle     Payload beats per cycle   Payload,      Payload,
                                                             LEN = 16      at most
=======  ========================  ========================  ============  ============
8        1                         LEN / (LEN + 1)           216.8 Gb/s    230.4 Gb/s
4        (LEN + 1) / (2 LEN + 1)   LEN / (2 LEN + 1)         111.7 Gb/s    115.2 Gb/s
=======  ========================  ========================  ============  ============

5.2 Throughput goal
-------------------

The throughput goal of section 1.3 scales the array rate by ``8 / LANES``. At
8 lanes it is the array rate itself, 230.4 Gb/s while the array is busy, and
the goal asks for 95% of that. At 4 lanes a payload slot takes two cycles and
a header slot one, so the testbench counts a header slot as ``LANES / 8`` of a
beat. The normalized figure is then the array's occupancy times 230.4 Gb/s at
any lane count. The payload rate gives the data moved.

The sustained workload of the testbench (``+test=workload``) measured the
figures below at 4 lanes.

==============================  ============  ============
Figure                          Measured      Goal
==============================  ============  ============
Array rate                      115,280 Mb/s
Array rate, normalized          230,560 Mb/s  218,880 Mb/s
Payload rate                    106,882 Mb/s
==============================  ============  ============

The payload rate at 4 lanes is below the 200 Gb/s of the port. The
requirements accept this when they allow fewer lanes, with the cycles per beat
rising in proportion.

5.3 Network rates
-----------------

The rate at which a schedule consumes network frames is lower than the array
rate. If a rank issues ``F`` frames per segment and collective, of which ``R``
are combines of received frames, it consumes network beats at this rate, in
beats per cycle::

    N = R x LEN / (F x (LEN + 1))        at 8 lanes
    N = R x LEN / (F x (2 LEN + 1))      at 4 lanes

Here ``F = 1 + R + E + Q``, where 1 is the host store, ``E`` the resends and
``Q`` the frames that arrived early and are parked (each costs a park and a
replay instead of one combine).

* Sequential: a middle rank stores its contribution and combines one frame,
  so ``R = 1`` and ``F = 2``. The network is consumed at about half a beat per
  cycle at 8 lanes and a quarter at 4 lanes.
* Recursive doubling: rank ``P - 1`` receives at each step and resends
  nothing, so ``R = S`` and ``F = S + 1``. Lower ranks receive less and
  resend more, and rank 0 consumes nothing.

The table evaluates these for 16-beat frames. Only the second row has an early
frame.

============================================  ====  ====  =====  ==========  =====  ==========
Case                                          R     F     N, 8   8 lanes     N, 4   4 lanes
============================================  ====  ====  =====  ==========  =====  ==========
Sequential, middle rank                       1     2     0.471  108.4 Gb/s  0.242  55.9 Gb/s
Sequential, predecessor frame early           1     3     0.314  72.3 Gb/s   0.162  37.2 Gb/s
W form, P = 8, rank 7                         3     4     0.706  162.6 Gb/s  0.364  83.8 Gb/s
W form, P = 512, rank 511                     9     10    0.847  195.2 Gb/s  0.436  100.5 Gb/s
W form, P = 8, rank 0                         0     3     0      0           0      0
============================================  ====  ====  =====  ==========  =====  ==========

With 1-beat frames the header slot is half of each frame's cycles at 8 lanes
and a third at 4 lanes. The sequential rate then falls to 0.25 beats per cycle
(57.6 Gb/s) at 8 lanes and to 0.167 (38.4 Gb/s) at 4 lanes.

6. Pipeline
===========

6.1 Stages and latency
----------------------

The core datapath is one pipeline of fixed latency. The table gives the cycle
in which an input frame's header beat and first payload beat are in each stage,
for a combine without contention. At 4 lanes the first payload beat leaves PC
as one slot and issues as two halves, whose cycles are given in the order phase
0, phase 1. From AR on, the header column is the output frame's header beat,
which takes the slot that the input header leaves.

=====  ======  =======  =======  ===========================================================
Stage  Header  Payload  Payload  Work
               8 lanes  4 lanes
=====  ======  =======  =======  ===========================================================
RX     0       1        1        Port register and skid buffer
PH     1       2        2        Beat register, header decode and checks, context read
                                 issued. A payload beat waits here for its header's
                                 decision.
PC     2       3        3        Context data, schedule decision as the beat leaves, issue
                                 slot registered. The entry is written back a cycle later.
AR     3       4        4, 5     Issue: hazard checks, forwarding selects, credit check,
                                 bank reads issued, one half per cycle at 4 lanes
RD     4       5        5, 6     Bank data, write-buffer bypass, bank mux per read port
                                 (4:1 at 8 lanes, 8:1 at 4), a forwarded operand B
                                 registered as zero, lane controls registered once per lane
EX1    5       6        6, 7     Operand B forward, INT32 add, compare and result, float
                                 compare and exponent difference. INT32 and pass results
                                 are final here.
EX2    6       7        7, 8     Float swap, alignment and add, float min and max pick,
                                 exclusive subtract
EX3    7       8        8, 9     Float leading-zero count, normalization, rounding and
                                 packing, result selects. Floating-point results are final
                                 here.
WB     8       9        9, 10    Bank write-back or write buffer, result to the send unit,
                                 rank-map read for a transmit header. At 4 lanes the XB
                                 register takes the low half in phase 0 and the high half in
                                 phase 1.
XB     9       10       11       Crossbar, destination compare, FIFO write
TX     10      11       12       Output port register
=====  ======  =======  =======  ===========================================================

Cycle 0 is the cycle after the rising edge at which the input header beat is
taken. The output header beat is on the output pins in cycle 10. The first
result beat follows in cycle 12 at 4 lanes, because its high half leaves AR a
cycle after the low half, and in cycle 11 at 8 lanes. The specification's
limit is 14 cycles, and the spare cycles, two at 4 lanes and three at 8, are
kept for repeater stages toward the far edges. Latency is measured with an
empty pipeline, both outputs ready and the rank's contribution already stored.
Each slot or half writes back five cycles after its bank read, so write-backs
do not meet each other.

Because the latency is fixed, the table also fixes every later beat of a frame
that meets no other work. A payload beat that comes later than the table
assumes moves through RX, PH and PC in one cycle each and issues in AR three
cycles after its RX cycle, or as soon as the slot ahead of it has left AR if
that is later. From AR on it keeps the table's spacing: a payload beat is on
the output pins 8 cycles after its low half issues (7 at 8 lanes), and a
header 7 cycles after its slot issues. A lone host frame starts one cycle
later than a lone network frame, header and first payload beat in cycles 11
and 13 at 4 lanes, because the grant parks on the network (section 6.2). A
payload beat never waits in PH for a context write, which holds only a header
(section 6.4), so a first payload beat that reaches PH in the cycle in which
its header's entry is written back moves on at once. The testbench checks every
beat of the lone frames of its runs to the cycle (``+test=operations`` adds
payload beats that come up to three cycles apart).

The cycles in which ``rx_tready`` and ``host_in_tready`` fall while the inputs
offer beats faster than the array takes them are not fixed, and neither are
the cycles in which frames that wait at the arbiter for that reason start.
Their order is the pick order of section 6.2, or of section 13.2 in
revision A. Only the rate is fixed (section 5.1, and interface specification,
section 2). Which cycles ready falls in depends on how many beats the port
skid buffers, PH and PC hold ahead of the array, and a beat that waits one
cycle longer in PH, while the array is still busy with the beats ahead of it,
moves those cycles without moving any output beat of a lone frame or the rate.

6.2 Arbitration and frames
--------------------------

The arbiter takes four sources in strict priority: configuration accesses,
internal work, network frames and host frames. It decides at frame boundaries
and holds its grant from a frame's header to its last beat, so frames never
interleave in the pipeline or at the outputs. The grant is computed one cycle
ahead into a register, and with no source eligible it parks on the network,
so a lone receive frame starts without a wait.

A frame can queue an internal item only at its decision in PC, at most one
item per decision, and the queue holds 4 items. A hold flag keeps network and
host frames from starting. It is registered from the queued items plus the
frame starts in PH and PC (a cycle with a context write-back counts as one in
PH) and rises when these reach 3. Under strict priority, network and host get
a grant only after a pick that saw an empty queue, so at most three items are
queued and the bound does not rest on the flag. The flag acts in one case
only. In the cycle after the last queued item leaves while frame starts sit
in PH and PC, the flag is still high with the queue empty, and a host frame
that waits for that pick with the network idle starts one cycle later.
Revision A keeps internal work above network and host, so the same holds
there. In an arbiter that let network and host go ahead of queued work, the
flag would keep the same bound. The pipeline model confirms the bound in both
(section 2.11).

A frame start is decided in the cycle it leaves PC, which needs a free slot
register in AR. While it waits, the decision is made again each cycle from a
copy of the entry taken in its first PC cycle. The decision's entry goes into
a write-back register and is written to the context macro in the next cycle.
An internal item leaves PC at its decision and expands into its payload slots
from the frame state, and the beat behind it waits in PC until the expansion
ends.

A frame that reaches the array issues its header slot first. The slot carries
the output header when the frame sends anything and is empty otherwise. An
internal frame gets its header slot from the schedule unit. The header slot
holds a credit like any beat.

6.3 Forwarding
--------------

Operand ``B`` is forwarded from a producer issued ``d`` cycles before the
consumer, as the table shows. At 4 lanes the phase bit is part of every
address compare, so a half is matched only against halves of its own phase,
and ``d`` counts the cycles between two halves of one phase. Because each
frame starts with a header slot, two slots that touch one entry are at least
2 cycles apart at 8 lanes. At 4 lanes they are at least 3 apart, since the
phase 1 half of a 1-beat frame and the next header slot lie between two phase
0 halves, so ``d = 2`` does not arise there. No forward from EX1 is needed at
either lane count. A read of operand ``B`` one cycle behind a write to its
entry would wait in AR, which the header slot keeps from happening.

======  ===========================================  ============================================
d       INT32 and pass producer                      Floating-point combine producer
======  ===========================================  ============================================
2       EX2 register (8 lanes only)                  Consumer waits one cycle in AR (8 lanes
                                                     only)
3       EX3 register                                 EX3 register
4       WB register (the value written a cycle ago)  WB register
>= 5    Bank, or write buffer bypassed at RD         Bank, or write buffer bypassed at RD
======  ===========================================  ============================================

The path that no stage can break is the integer forward path, from a
producer's result register through the operand ``B`` OR, one 32-bit add or
compare, and the result mux into the consumer's EX1 register. The forward
select is one-hot. It is decoded in AR and registered in each lane's own copy
of the lane controls, and a forwarded operand ``B`` is registered as zero at
RD, so the lane ORs its sources and needs no select for the bank value.
Nothing else is in that path. It was estimated at about 750 ps at SS against
1,078 ps (the period less the setup uncertainty). In the 4-lane placement of
the run record *Float adder stages and 10-entry output FIFOs* its endpoint
(``ex1_value``) has 17.4 ps of slack. A dependent floating-point chain arises
only from back-to-back 1-beat frames of one segment. These run at one beat
every three cycles at either lane count, at 8 lanes because the consumer
waits a cycle and at 4 lanes because each frame takes three cycles.

6.4 Hazards
-----------

The hazards of the pipeline and their handling are listed below.

+----------------------------+--------------------------------------------------------------------+
| Hazard                     | Handling                                                           |
+============================+====================================================================+
| Read after write on        | Forwarded as in section 6.3.                                       |
| operand B                  |                                                                    |
+----------------------------+--------------------------------------------------------------------+
| Floating-point producer at | At 8 lanes the consumer waits in AR for one cycle, then takes the  |
| d = 2                      | EX3 register. At 4 lanes the case does not arise (section 6.3).    |
+----------------------------+--------------------------------------------------------------------+
| Read after write on port 0 | Port 0 (park entry as A, own entry as X) has no forward. Its read  |
|                            | waits in AR while a write to its entry, in its phase at 4 lanes,   |
|                            | was issued 1 to 4 cycles before. From d = 5 the write buffer       |
|                            | covers it.                                                         |
+----------------------------+--------------------------------------------------------------------+
| Write-back meets a read in | The write waits in that bank's write buffer (2 entries), which     |
| its bank                   | drains in a cycle without a read of the bank. Reads check the      |
|                            | buffer, newest entry first. A slot waits in AR while a bank that   |
|                            | it reads holds two buffered writes. At 4 lanes each macro is a     |
|                            | bank with a buffer of its own. The cycle after a half reads only   |
|                            | macros of the other phase, or none, so a buffered write drains in  |
|                            | the next cycle and the buffer never fills.                         |
+----------------------------+--------------------------------------------------------------------+
| Three stored operands      | A replayed final step of an exclusive INT32 sum takes two frames   |
|                            | (section 2.6).                                                     |
+----------------------------+--------------------------------------------------------------------+
| Context read and write in  | The context macro has one port and the write has priority. The     |
| one cycle                  | header waits in PH for a cycle.                                    |
+----------------------------+--------------------------------------------------------------------+
| Context write-back and a   | The entry is written one cycle after its decision, from the        |
| following header           | write-back register. A frame start that moved into PC in the       |
|                            | decision cycle read the old entry, so if it is of the same         |
|                            | communicator it takes the write-back register instead. A frame     |
|                            | start still in PH waits out the write. No other forwarding is      |
|                            | needed.                                                            |
+----------------------------+--------------------------------------------------------------------+
| Context command and packet | The command enters as a one-beat frame through the arbiter, and    |
| path                       | the read-modify-write slot in PC is the single writer.             |
+----------------------------+--------------------------------------------------------------------+
| Output full                | AR issues a beat only with a credit for each output it uses, so    |
|                            | back-pressure does not stop the pipeline after AR. At 4 lanes the  |
|                            | credit is checked at each half and taken with the last, and since  |
|                            | only AR takes credits, a second half never waits for one.          |
+----------------------------+--------------------------------------------------------------------+
| Frames of two sources      | The grant is held per frame, so frames do not interleave.          |
+----------------------------+--------------------------------------------------------------------+

6.5 Send unit, crossbar and output FIFOs
----------------------------------------

The send unit takes each result beat at WB with its destinations (tx, host_out
or both) and passes it through a 2x2 crossbar. The crossbar follows the
reconfigurable crossbar of *Proposta e Desenvolvimento de um Processador de
Rede com Chave Crossbar*, section 4.2: each crosspoint compares the
destination carried with the beat against its own output, and a loadable
connection matrix (the one-bit form of section 4.2.1) closes or opens each
crosspoint. Here the inputs are the transmit value and the host value of each
beat, and the matrix (``XBAR_MATRIX``) normally connects them straight across.
Each output has a direct crosspoint, from its own value, and a mirror
crosspoint, from the other value. A beat passes to an output that is one of
its destinations when either crosspoint of that output is closed, and the
direct crosspoint wins when both are. A beat whose crosspoints to an output
are all open is dropped on that output, and its credit returns at XB. The
matrix is sampled at each output frame's header, so a frame is never split.
The header of a transmit frame is completed at XB with the destination header
read from the rank map, and the host-result header is derived from it (kind 3,
step 0, destination 0).

At 4 lanes a payload beat reaches WB as two halves in consecutive cycles. The
XB register takes the low half (words 0 to 3) from phase 0 and the high half
(words 4 to 7) from phase 1, and the beat enters the crossbar after the high
half, so the assembly adds no stage. A header or rank-map slot uses only its
low words and passes at once.

Each output has a FIFO of 10 entries and an output stage of two registers,
the port register and a skid register. The stage's ready toward the FIFO is a
register too, so the port's ``tready`` reaches only the stage and never the
FIFO, crossbar or credit logic. A beat that finds its FIFO empty and the stage
ready goes straight to the port register. When ``tready`` is low with the port
register full, the next beat waits in the skid register, and the stage stops
taking beats from the following cycle until the port register moves. The
credit loop sets the minimum depth:

* an entry is reserved at issue in AR, cycle ``t`` (at 4 lanes, the cycle of
  the last half),
* the beat is written into the FIFO at the end of XB, cycle ``t + 6``,
* it is popped into the output stage at the earliest in cycle ``t + 7``,
* the returned credit is registered and used by AR in cycle ``t + 8``.

An entry therefore serves one beat every 8 cycles, and 8 entries keep one beat
per cycle while ``tready`` stays high. Each further entry lets the array go on
issuing through one cycle with ``tready`` low, and a stream that drops
``tready`` for single cycles needs at least one, so the minimum is 9 entries.
The 10 entries ride through a gap of 2 cycles at 8 lanes without stalling
issue. At 4 lanes the array takes at most two credits in three cycles (the
header and the payload beat of a 1-beat frame), so the loop holds at most 6
entries and the FIFO rides through longer gaps.

7. Memories
===========

The macros are the ASAP7 platform's fakeram abstracts, listed below.

=======================  =====  =================  ============================================
Macro                    Count  Size (um)          Use
=======================  =====  =================  ============================================
``fakeram_256x128``      8      16.72 x 84.0       Partial sums, banks 0 to 3, each a low half
                                                   (bits 127:0) and a high half (bits 255:128),
                                                   each macro a bank of its own at 4 lanes
``fakeram7_64x256``      1      33.25 x 46.8       Context, one entry per communicator
``fakeram_256x64``       2      16.72 x 42.0       Rank map, index bit 8 selects the macro
=======================  =====  =================  ============================================

Their Liberty is typical only (0.7 V, 25 C, clock to output 218 ps, setup and
hold 50 ps), so it is used with a 10% derate at SS, and the figures that rest
on it are estimates. The SRAM read stage (clock to output, the 4:1 bank mux
and the RD register) was estimated at about 440 ps against 1,078 ps at 8
lanes. At 4 lanes the mux is 8:1, and in the 4-lane placement of the run
record *Float adder stages and 10-entry output FIFOs* the store and macro
paths keep more than 80 ps of slack. The platform ships no model for
``fakeram7_64x256``, so the project has behavioral models of all three macros
with the kit's pin names. All pins of a macro lie on one edge, on M4. Macro
contents are not reset.

8. Clocks, resets and crossings
===============================

8.1 Clocks
----------

The engine has two clocks, listed below with their modes.

==============  =========  ==========  ==============  ==========================================
Clock           ``func``   ``shift``   Uncertainty     Logic
==============  =========  ==========  ==============  ==========================================
``core_clk``    1.111 ns   10 ns       33 ps setup,    All units, registers and the interrupt
                                       8 ps hold       status
``fabric_clk``  2.5 ns     10 ns       75 ps setup,    AHB-Lite slave, its side of the crossing,
                                       8 ps hold       the ``irq`` register
==============  =========  ==========  ==============  ==========================================

The 1 GHz grade (section 14) runs ``core_clk`` at 1.0 ns in ``func`` and
keeps the rest of the table.

The clocks are asynchronous. Their only paths run through the crossings of
section 8.2. Clock gates are the kit's integrated clock-gate cells behind the
``clock_gate`` wrapper. They cover the 256-bit pipeline registers, the output
FIFOs, the lanes and the register file. Each gate's enable includes the reset,
so gated registers load their reset values.

8.2 Crossings
-------------

The signals that cross between the clocks are listed below. Each crossing uses
a two-flop ``synchronizer``, and the data that travels with a handshake is
held stable while it crosses. The SDC bounds those data paths with a maximum
delay of one core period.

+----------------------------+----------------+----------------------------------------------------+
| Signal                     | Direction      | Rule                                               |
+============================+================+====================================================+
| req, with the address,     | Fabric to core | Raised only while ack is low, and held with its    |
| direction and write data   |                | data until ack is seen.                            |
+----------------------------+----------------+----------------------------------------------------+
| ack, with the read data    | Core to fabric | Raised after the access, and held with its data    |
| and error                  |                | until req is seen low.                             |
+----------------------------+----------------+----------------------------------------------------+
| Core reset state           | Core to fabric | While it is seen, every transfer gets a two-cycle  |
|                            |                | ERROR, and a pending one is answered ERROR.        |
+----------------------------+----------------+----------------------------------------------------+
| Interrupt level            | Core to fabric | Registered again in the fabric domain as irq.      |
+----------------------------+----------------+----------------------------------------------------+

An AHB transfer is carried by a four-phase handshake. The fabric side captures
the transfer and raises ``req``. The core side sees ``req``, performs the
access and raises ``ack`` with the response. The fabric side sees ``ack``,
completes the AHB transfer and lowers ``req``, and the core side then lowers
``ack``. The reset value of both signals means "not done", so a reset cannot
fake a response. ``ahb_hreadyout`` is low while a transfer waits.

Two rules keep responses with their transfers across resets. A fabric reset
lowers ``req``, and if an access is pending on the core side it is orphaned.
It is finished without ``ack``, and only then is a new ``req`` served. After a
core reset, the core side ignores ``req`` until it has seen it low once,
because a ``req`` still high from before the reset belongs to a transfer that
the fabric side answers with ERROR.

8.3 What each reset does
------------------------

``core_rst_n`` is asserted and released asynchronously at the pin. It passes
through a two-flop ``reset_synchronizer`` in the core domain and one more
register, and all core registers use the result as a synchronous reset, so all
flops are plain scan flops. The extra register lets the stream ports register
their ``tready`` from the synchronizer's output one cycle ahead, so that no
port path starts at the reset tree. ``fabric_rst_n`` follows the AMBA rule. It
is asserted at any time and released on a rising edge of ``fabric_clk``. The
AHB slave uses it directly as a synchronous reset and is live in the first
cycle after release. It is timed as a fabric-domain input with up to 1.0 ns of
input delay from the ``fabric_clk`` pin, like the AHB-Lite signals, so that all
its flops leave reset on the same edge. Its path into the core side is an
asynchronous crossing.

A core reset alone aborts all collectives. The active vector, the step state
held in flops, the pipeline, the internal-work queue, the output FIFOs, the
registers and the interrupt status return to their reset values, and no
completion event is posted. The macros keep their contents, which are not
trusted afterward, so software must write a communicator's context and rank
map entries again before activating it. The stream ports behave as the
interface specification (section 6) gives. The fabric domain stays live and
answers all transfers with ERROR while it sees the core reset.

A fabric reset alone returns the AHB slave, its side of the crossing and the
``irq`` register to their reset values. The core domain runs on, packet
traffic is not disturbed, and an access that the reset cut is orphaned as
described in section 8.2.

Both resets together do both of the above. There is no required order of
release.

8.4 Minimum reset lengths
-------------------------

Each reset must last long enough for each clock, pipeline and handshake that
it has to clear. Synchronous resets clear all registers in one edge of its own
clock, so the length is set by the synchronizers that carry a reset to the
other domain. A level is seen for certain through a two-flop synchronizer when
it covers three rising edges of the receiving clock, because an edge next to
either transition can resolve either way and the middle one cannot. That takes
three receiving-clock cycles at any phase.

``core_rst_n`` must reach the fabric side, which samples the synchronized core
reset. Three fabric cycles are 7.5 ns, or 6.75 core cycles, so the synchronized
reset must last 7 core cycles. The reset synchronizer and its extra register
delay assertion and release by three to four core cycles each, depending on the
phase of the pin, so the synchronized reset can be one cycle shorter than the
pin. The minimum length of ``core_rst_n`` is therefore 8 core cycles (8.9 ns).
That also covers the three core cycles that the reset synchronizer itself needs
to see the pin.

``fabric_rst_n`` must reach the core side, which learns of it when ``req``
falls. The core samples ``req`` through a two-flop synchronizer, so ``req``
must stay low for three core cycles (3.33 ns), which is 1.33 fabric cycles,
rounded up to 2. ``req`` is cleared at the first rising edge that samples the
reset, which can come up to one fabric cycle after assertion, and it stays low
until after release. The minimum length of ``fabric_rst_n`` is therefore 3
fabric cycles (7.5 ns).

The minimum lengths are summarized below, with the 1 GHz grade's, which
section 14.3 derives in the same way.

===============================  ================================  =================  ===================
Reset                            Must be seen by                   Needed there       Minimum at the pin
===============================  ================================  =================  ===================
``core_rst_n``                   Fabric side, through 2 flops      3 fabric cycles    8 core cycles
``fabric_rst_n``                 Core side as ``req``, 2 flops     3 core cycles      3 fabric cycles
``core_rst_n``, 1 GHz grade      Fabric side, through 2 flops      3 fabric cycles    9 core cycles
``fabric_rst_n``, 1 GHz grade    Core side as ``req``, 2 flops     3 core cycles      3 fabric cycles
===============================  ================================  =================  ===================

9. Floorplan
============

9.1 Outline
-----------

The core is a landscape rectangle of 1.5:1. Utilization is the synthesized
standard-cell area ``A`` over the core area outside the macros, their halos
and the pin channels. The macros stand in one row along the south edge, 84 um
tall, with a halo of ``g = 2 um``. The row spans the core width ``W``, so its
six pin channels share what the macros leave, and the blocked area is the full
width up to the top halo of the context macro (46.8 um tall), plus the full
row height east of the pocket above the context macro, which stays free for
the header logic::

    c       = (W - 183.73) / 6
    pocket  = 33.25 + c - g
    blocked = W x (46.8 + g) + (W - pocket) x (84 - 46.8)
    W x H   = blocked + A / 0.46,   with W = 1.5 H

The outline was sized from these equations and fixed at RTL freeze. The die
is 242.19 x 161.46 um (39,104 um2), exactly 1.5:1, and the core, 2.16 um
inside it on every side, is 237.87 x 157.14 um (37,379 um2): 582 rows of
0.27 um and 4,405 sites of 0.054 um. The channels are 9.0 um wide and the
blocked area is 18,959 um2. The 4-lane netlist frozen with the outline had
8,469 um2 of cells (53,168 cells), a starting utilization of 46.0%. The
per-segment waits of section 13 came after that freeze and take the netlist
to 9,807 um2 (62,652 cells), a starting utilization of 53.3% in the same
outline, against the 46% target. The placed density of the lane band above
the macros is checked against it.

9.2 Macro row
-------------

The row holds, from west to east, the macros below. The context macro and the
rank maps sit at the west end, near the parser, the schedule unit, the
transmit header logic and the west pins. The partial-sum macros are grouped by
data half, not by bank. At 8 lanes the low halves then lie under lanes 0 to 3
and the high halves under lanes 4 to 7, and each lane gathers its operands
from two channels at most. At 4 lanes both halves feed the same four lanes.
Lane ``i`` takes word ``i`` from a low macro in phase 0 and word ``i + 4``
from a high macro in phase 1, so every lane gathers its operands from all four
partial-sum channels, and the 128-bit write-back reaches all eight macros. The
row is the same for both lane counts.

=========  ==========================================  ============  =========================
Position   Macros                                      Width (um)    Pins face
=========  ==========================================  ============  =========================
1          ``fakeram7_64x256``, context                33.25         East, own channel
2          Two ``fakeram_256x64``, stacked to 84 um    16.72         East, own channel
3          Bank 0 and bank 1, low halves               2 x 16.72     Channel inside the pair
4          Bank 2 and bank 3, low halves               2 x 16.72     Channel inside the pair
5          Bank 0 and bank 1, high halves              2 x 16.72     Channel inside the pair
6          Bank 2 and bank 3, high halves              2 x 16.72     Channel inside the pair
=========  ==========================================  ============  =========================

A macro whose pins face east is placed R180 and one whose pins face west MX.
Both put the read-data pins at the top of the channel, next to the lanes, and
the clock pin at the bottom, where the clock tree must reach it. Neighboring
pairs abut on their sides without pins. A channel must be at least 4 um wide
(two halos), so the row needs at least 183.73 + 6 x 4 = 207.7 um. The
utilization outline clears that width as long as the cell area is at least
about 5,600 um2.

9.3 Pins
--------

Pins are placed by interface and edge. The table gives the count per edge.

=======  ====================================================  =====
Edge     Ports                                                 Pins
=======  ====================================================  =====
West     ``rx_*``, ``tx_*``                                    647
East     ``host_in_*``, ``host_out_*``                         584
North    ``ahb_*``, ``irq``, clocks, resets, ``scan_*``        119
=======  ====================================================  =====

The stream pins use M4 and M6 on the part of each side edge above the macro
row, from the row's halo to the top of the core, less 4 um at each end. At the
4-lane outline that span is 61.2 um on both edges. The east edge places 292
pins on each layer there, one every 0.21 um, about every fourth M4 track
(0.048 um pitch) and every third M6 track (0.064 um pitch). The west edge
places 292 receive pins on M4 and 355 transmit pins on M6, one every 0.17 um
on M6, closer than every third track. The clocks enter at the middle of the
north edge. The pin order file, which lists each pin by edge and position, is
handed over with the block.

9.4 Placement
-------------

The lanes and their operand and result registers fill the band north of the
macro row. At 8 lanes each lane lies above its data half, and at 4 lanes every
lane reads all eight macros. The trial global route of the 4-lane placement in
the run record *Float adder stages and 10-entry output FIFOs* ended with 229
gcell edges over capacity, against 17 for the 8-lane placement of the run
record *Placement with the port bands, current RTL*. The AHB bridge and the
register file lie at the north-east. About 20 x 20 um of low-density space is
kept beside the arbiter, beside the register file and beside the wait tracker
for the ECOs (section 13). Signals route up to M7, and M8 and M9 carry power.

10. Power grid
==============

The grid is built from the layers below.

==========  ====================================================================
Layers      Use
==========  ====================================================================
M1, M2      Rails along the cell rows
M5, M6      Straps, and an M5 macro grid that meets the macros' M4 supply pins
M8, M9      Mesh, each rail's straps 2.0 um wide every 10 um, the rails 5 um apart
M7          Via stacks only where straps cross, so M7 stays free for signals
==========  ====================================================================

The M5 straps are 0.12 um wide every 5.4 um. The M6 straps (0.288 um) run at
half the mesh pitch, one of each rail in every gap between mesh straps, so
that no M6 strap of the other rail lies under a mesh strap where the M5
stacks rise. A stack from M5 to the mesh has at most 7 cut rows at 78 nm,
which keeps its M6 and M7 pads 0.52 um tall, within the 640 nm that M6
allows.

The chip is assumed to feed each rail onto the block's M9 straps at points 40
um apart, and sign-off takes those points as ideal sources. Each rail has an
array of 6 by 4 points centred on the core, each on a crossing of that rail's
own M8 and M9 straps. The block is flat,
so the whole 2% budget belongs to it, 12.6 mV per rail at 0.63 V, counted from
the feed points. The chip's own drop up to the feed points is outside this
budget.

Static IR drop is checked at SS with the power of the sustained workload's
activity plus the macro allowances: 4 mW for each 256x128 macro and 2.5 mW for
each other macro, 39.5 mW in all (62.7 mA at 0.63 V). The run record
*Integrated layout and sign-off* gives the measured drop.

11. Clock tree
==============

The core tree is built for at most 350 ps of insertion delay and 80 ps of
skew, measured at every register and macro clock pin by the project's own
script. The macro clock pins hang on the register tree, at the bottom of the
pin channels. Each macro has a clock buffer of its own beside its clock pin,
fed from the nearest of eight tree nets within 40 um of the top of its
channel, with the net and size that bring it closest to the registers' mean
latency at SS on trial global routes. A macro still more than 15 ps early
gets one more buffer ahead of its own. Clock trunks use
M5 and above, with double spacing. The receive, transmit and DMA neighbors
build their trees to the same insertion delay, so the stream ports are timed
from the mean clock arrival. The fabric does not balance its tree to this
block, so the AHB-Lite ports and ``irq`` are timed from the clock pin. Hold at
FF is expected to need several thousand buffers on the SRAM inputs.

12. Design for test
===================

Scan is full mux-D scan with 8 chains: chains 0 to 6 in the core domain and
chain 7 in the fabric domain. No chain crosses a domain, so no lockup latch is
needed. ``scan_en`` drives the test enable of all clock gates, so gated
registers shift, and it gets its own buffer tree. Both clocks shift at 100
MHz. Scan flops are swapped in after the floorplan, and the chains are
stitched by location after global placement. Once the clock tree is built they
are stitched again by clock leaf: each chain takes whole leaves, and its links
between leaves step from later to earlier clock arrivals, so that no link
needs hold padding for the tree's skew. Chain lengths in one domain differ by
less than the largest leaf, about 30 flops in about 2,320, or about 2,340
with the 90 spare flops of release 1.4 (section 16). Each chain keeps its
scan pins, and a synchronizer's second stage follows its first. The macros
are not in the chains. The RTL ties ``scan_out`` low until stitching. A scan
shift simulation passes a pattern through each chain.

The tester forces every input between 0.5 and 3 ns after the shift clock's
edge at the pin and strobes every output 3 ns before the next edge. The
earliest input change comes well after the tree's insertion delay of at most
350 ps, so shift hold at the inputs needs no padding, and the functional port
budgets are met without delay cells on the stream inputs.

13. ECO readiness
=================

Two functional ECOs follow the frozen base. Each may add or move at most 300
instances, and its new flops join existing clock leaves and scan chains.

ECO A changes the arbiter from strict network priority to a 3:1 weighted
round-robin between network and host frames, counted in frames. The base
arbiter computes its grant one cycle ahead into a register, so the change,
about 60 gates and 2 flops, lands in the small grant cone and not in the
256-bit select fan-out. That cone keeps at least 150 ps of setup slack, and
the placement keeps low-density space beside the arbiter.

ECO B adds a sticky late-rank flag, set when the current step of a segment
waits longer than a 6-bit limit counted in timestamp ticks. The base already
holds the wait-tracking state, and ``WAIT_STATUS`` reads it, so synthesis
keeps it in the base netlist. Each of the 256 segments (64 communicators of
up to 4 segments) has a 9-bit start stamp, taken from a tick count, a
waiting flag and a saturation flag, so that an age of up to 255 ticks never
wraps. A scan visits the four segments of one communicator per cycle and
keeps the oldest waiter and the runner-up, so that the runner-up takes over
at once when the oldest steps or completes. The scan's read address is a
register of its own, so that revision B can point the read at the
communicator that a change touches and compare the ages of the waits that
the change ends. Without a reader this state would be removed, and
rebuilding the stamps (over 2,000 flops) would exceed the ECO's 300
instances. The tick is a core-domain pulse. ``IRQ_STATUS`` and
``IRQ_ENABLE`` bit 3 and the ``LATE_LIMIT`` offset are reserved and read as
zero, and low-density space is kept beside the register file and beside the
wait tracker.

13.1 Revisions and their changes
--------------------------------

Revisions A and B are each built on the base revision alone, so revision B
keeps the strict network priority of the base arbiter. In both, the base
placement and clock tree are frozen. Each change is a script on the routed
base database that adds or moves at most 300 instances, and each revision is
proved equivalent to its changed RTL and signed off with the base targets.
From release 1.4, revision A alters only the metal and via masks and uses
the base's spare cells (section 16).

13.2 Revision A: weighted round-robin
-------------------------------------

Revision A changes only the choice between network and host frames in the
arbiter (section 6.2). Configuration accesses and internal work keep their
strict priority above both, and the hold flag still stops both from
starting.

A source is eligible in a cycle when its beat is valid at the arbiter's input
and the hold flag is clear. The arbiter picks a source in every cycle in which
no frame is open, and the grant register takes the pick at the next edge, as
in the base revision. A frame starts when the arbiter passes its header beat
on to the header pipeline, whether the frame is later processed or dropped.

A 2-bit count holds the number of network frames started since the last host
frame started, and saturates at 3. It rises by one at each network frame start,
returns to 0 at each host frame start, and stays as it is at configuration and
internal frame starts. The table below gives the pick.

=================  =================  ==============  ==========================
Network eligible   Host eligible      Count           Pick
=================  =================  ==============  ==========================
yes                yes                0, 1 or 2       Network
yes                yes                3               Host
yes                no                 any             Network
no                 yes                any             Host
no                 no                 any             Network (parked)
=================  =================  ==============  ==========================

A grant is held from a frame's header to its last beat, as in the base
revision. A pick made in the cycle of a frame start already counts that
start, so a frame whose header is also its last beat is counted before the
pick that follows it, and every pick sees the starts of all earlier frames.
A frame that finds the grant parked
on its own source starts at once, as in the base revision, and is counted,
even when the count is 3 and a host frame became eligible in the same cycle.
While the hold flag is set, a parked grant starts nothing.

With both sources saturated, the frames start in the repeating order network,
network, network, host, exactly three network frames for each host frame. From
the first pick at which a host frame is eligible, it waits behind at most
three network frames, a network frame started on a parked grant in that
cycle included. A network frame waits behind at most one host frame from
the first pick at which it is eligible. A source that is alone gets every
frame start.

A core reset clears the count, so after a reset with both sources waiting the
network gets the first three frames. A fabric reset does not touch it. The
latency of a lone frame is the same as in the base revision. The change
alters the host-contribution latency under load that the DMA neighbor sees,
so revision A is built only after that neighbor approves it (integration
notes, section 7).

13.3 Revision B: late-rank flag
-------------------------------

Revision B adds the register ``LATE_LIMIT`` (bits 5:0, read and write, reset
0) at the reserved offset, the status bit ``LATE`` at ``IRQ_STATUS`` bit 3
(write 1 to clear) and its enable at ``IRQ_ENABLE`` bit 3. The interface
specification (section 4.5) gives the register fields.

A segment's current step waits as the interface specification (section 4.3)
defines for ``WAIT_STATUS``. Each segment has a wait of its own, so a segment
that stalls is seen while the other segments of its communicator make
progress. Every change to a wait is taken by the tracker two cycles after its
decision, and the first tick after the cycle in which the tracker takes a
start or restart makes the age 1, so each tick counts toward exactly one
step.

The flag is set in four ways.

* While a step waits. In each core cycle, the flag is set when the wait
  tracker's output shows a waiting segment whose age is above the limit, that
  is the output behind ``WAIT_STATUS`` with ``VALID`` set and ``AGE``
  greater than ``LATE_LIMIT``. The flag reads set one cycle later.
* When the scan reads a waiting segment. Each scan read compares the age of
  every waiting segment of an active communicator that it reads, with the
  ticks up to and including the cycle of the read.
* When a wait ends by a decision. A host store, host replay, combine or
  replay of a waiting segment ends the wait of its step, as do the segment's
  completion and the collective's completion. The tracker takes the change
  two cycles after the decision.
* When a wait ends by a failure. A failed collective ends the waits of every
  segment of its communicator. Its active bit clears at the end of the cycle
  in which the poisoning beat leaves PC, and the tracker takes the end in
  the next cycle.

For an ended wait, the flag is set when its age, with the ticks up to and
including the cycle in which the tracker takes the end, is greater than
``LATE_LIMIT``. When several segments stop at once, the oldest counts. For
both ended waits and scan reads the compare is made in the cycle after the
read, against the limit in effect in the cycle of the read, and registered,
so the flag reads set from the third cycle after the read.

The compare is strict in all four, so an age equal to the limit does not set
the flag. Ages saturate at 255, above every limit. For the compare of an
ended wait the scan reads the ended communicator's segments in the cycle in
which the tracker takes the end, in place of the scan's own read, so the
scan pauses for that cycle. A host store, host replay, combine or replay
restarts its segment even where it starts the wait, a decision that makes a
segment done stops it, and a completion stops or restarts every segment, so
each of these pauses the scan. Only a park that starts a wait does not.
Decisions that change a wait take a header slot and at least one payload
slot each, so they come at most one every two cycles (8 lanes) or three (4
lanes). A failure falls in the cycle of its own header's pause when its
poisoning beat leaves PC in the cycle after the header, and pauses the scan
one more cycle otherwise. One scan therefore takes at most 128 or 96 cycles
in revision B, one more for each failure in it, against 64 in the base. A
frame that fails with a pause of its own takes at least three cycles at 8
lanes and four at 4 lanes, so no scan takes more than 192 or 128 cycles. The
tracker's output shows the oldest waiter and the runner-up at once and finds
any other change within one scan and the three cycles from a read to the
kept pair. Every wait that grows longer than the limit therefore sets the
flag, no later than one scan after its age passes the limit or, if a
decision or a failure ends it first, when it ends. With a limit of 0, the
flag is set once a waiting segment's age reaches one tick.

A software stop is an ``ACTIVE`` write that clears a communicator's bit.
The write takes effect only once the scan has read every communicator of the
written half (0 to 31 or 32 to 63) after the write reaches the core domain,
so each wait that it ends has been compared at that read. The half and the
data are held in the core domain from the write's arrival. The whole write
takes effect, as in the base revision, in the cycle after the scan reads the
half's last communicator, and it is answered in the cycle after that. That
is up to 96 scan reads, at most 146 core cycles at 4 lanes and 194 at 8 lanes
and one more for each failure meanwhile, in addition to the bus crossing.
Until then the communicators that it stops take frames, and those that it
activates do not. A wait that passes the limit between its communicator's
read and the write's effect, at most 31 scan reads (47 cycles at 4 lanes and
62 at 8), is not compared when the write ends it, so it sets the flag only
if the tracker's output shows it above the limit first. A stop that ended
each communicator's waits at its own read would need a clear of one active
bit per cycle, whose 64 terms the ECO's 300 instances do not leave room for.

The flag is sticky. Software clears it by writing 1 to ``IRQ_STATUS`` bit 3.
If the tracker's output is above the limit in that cycle, the set wins and
the flag stays set, as for the other status bits. A step that stays late (a
failed rank, whose age saturates above any limit) keeps the flag set, so its
interrupt is acknowledged by clearing ``IRQ_ENABLE`` bit 3. A step that
completes or moves on clears nothing. A write to ``LATE_LIMIT`` applies to the
compare from the cycle after the write takes effect in the core domain. If
the tracker's output is then above the new limit, the flag is set in the next
cycle. A flag already set stays set when the limit is raised.

The interrupt level is set when, for any of bits 3:0, both the
``IRQ_STATUS`` bit and the ``IRQ_ENABLE`` bit are set. It reaches ``irq``
through the existing synchronizer into the fabric domain.

A core reset clears the flag, the limit and the enable, together with the
wait tracker, so the flag cannot be set again until a segment has waited
longer than the limit after the reset, no earlier than the first tick after
its first accepted frame. A fabric reset does not touch them. It clears the
``irq`` register, which follows the interrupt level again within three fabric
cycles of the release, so a flag set before or during the fabric reset is
seen on ``irq`` again. The identification register is the same in all three
revisions. Software can tell revision B by writing ``LATE_LIMIT`` and reading
it back, since the other revisions read the offset as zero. Revision A cannot
be told from the base by a register.

14. 1 GHz grade
===============

The 1 GHz grade, ``scan_engine_1ghz``, is the RTL of the base revision
closed with a 1.0 ns core clock. Every other target is as specified, and the
RTL does not change for the grade. The grade has its own sign-off limits and
configuration, and a design description whose core clock is 1.0 ns, so that
every testbench run and the throughput figure run at 1 GHz. It is built in a
folder of its own (``make grade-1ghz``), and the 900 MHz base and both
revisions are built as before.

The functional and shift constraints take the core period from one
variable, which sets the clock and bounds the crossings, the wire of
``core_rst_n`` and the scan wires. The grade's constraints
(``constraints/scan_engine_1ghz_func.sdc`` and
``constraints/scan_engine_1ghz_shift.sdc``) differ from the base's
(``constraints/scan_engine_func.sdc`` and its shift copy) in that value
alone.

14.1 Targets
------------

The targets that change and those that stay are listed below.

=================================  ================================  ================================
Target                             900 MHz base                      1 GHz grade
=================================  ================================  ================================
Core clock in ``func``             1.111 ns (900 MHz)                1.0 ns (1 GHz)
Macro power allowance, 256x128     4.0 mW each                       4.45 mW each
Macro power allowance, others      2.5 mW each                       2.78 mW each
Macro allowances in all            39.5 mW (62.7 mA at 0.63 V)       43.94 mW (69.7 mA at 0.63 V)
Throughput, normalized to 8 lanes  218,880 Mb/s                      243,200 Mb/s
``core_rst_n`` minimum length      8 core cycles (8.9 ns)            9 core cycles (9.0 ns)
Port budgets inside the block      Section 14.2                      Section 14.2
Fabric clock                       2.5 ns, asynchronous              Unchanged
Uncertainty                        33 ps core setup, 75 ps fabric    Unchanged
                                   setup, 8 ps hold
On-chip variation                  5%                                Unchanged
Port budgets outside the block     Integration notes, section 4      Unchanged, in ps
Latency                            14 core cycles                    Unchanged, in cycles
Core clock tree                    350 ps insertion, 80 ps skew      Unchanged
SLVT share of cells                25%                               Unchanged
Outline, pins and pin order        Section 9                         Unchanged
Starting utilization               46%                               Unchanged, in the same outline
Static IR drop                     2% per rail at SS                 Unchanged
Modes                              ``func``, ``shift`` at 100 MHz    Unchanged
``fabric_rst_n`` minimum length    3 fabric cycles                   Unchanged
=================================  ================================  ================================

The macro allowances are the base's scaled by the clock rate, 1,000 / 900,
and rounded up, because macro power is mostly dynamic. The throughput goal is 95% of one
beat per cycle at 1 GHz (256,000 Mb/s), counted as in section 5.2.

14.2 Port budgets
-----------------

The outside budgets stay in picoseconds, so a port path keeps inside the
block the clock period less the outside budget and the setup uncertainty.
Stream ports are timed from the mean clock arrival, and AHB-Lite, ``irq``
and ``fabric_rst_n`` from the ``fabric_clk`` pin, as in the base. The budgets
inside the block are listed below per interface, as input and output.

=================================  ==========  =================  =================  =================
Ports                              Clock       Outside            Inside, 900 MHz    Inside, 1 GHz
=================================  ==========  =================  =================  =================
``rx_*``, ``tx_*``                 core_clk    500 / 450 ps       578 / 628 ps       467 / 517 ps
``host_in_*``, ``host_out_*``      core_clk    600 / 600 ps       478 / 478 ps       367 / 367 ps
``ahb_*``, ``irq``                 fabric_clk  1,000 / 1,000 ps   1,425 / 1,425 ps   1,425 / 1,425 ps
``fabric_rst_n``                   fabric_clk  1,000 ps           1,425 ps           1,425 ps
=================================  ==========  =================  =================  =================

The host streams keep the least, 367 ps each way, for the paths from their
input pins to the port registers and from ``host_out_tready`` to the
registers of its output stage.

14.3 Reset lengths
------------------

The reasoning of section 8.4 is applied at 1.0 ns. Three fabric cycles are
7.5 ns, or 7.5 core cycles, so the synchronized core reset must last 8 core
cycles. The reset synchronizer and its extra register can make it one cycle
shorter than the pin, so ``core_rst_n`` must last 9 core cycles (9.0 ns),
against 8 at 900 MHz. A reset of 9.0 ns also meets the base's 8.9 ns.

``fabric_rst_n`` stays at 3 fabric cycles. ``req`` must stay low for three
core cycles (3.0 ns, 1.2 fabric cycles, rounded up to 2), and the reset can
take one fabric cycle to clear it.

14.4 Synchronizers
------------------

Every crossing of section 8.2 and the core reset's synchronizer use two
flops. The first flop has one period of the receiving clock to settle, less
its own clock-to-Q and the setup of the second flop, about 90 ps and 40 ps
for the kit's RVT scan flop at SS with 20 ps slews. The mean time between
failures of one synchronizer is::

    t_r  = T_clk - t_cq - t_su
    MTBF = exp(t_r / tau) / (T_w x f_clk x f_data)

The kit gives no metastability figures for its flops. The figures below
assume a resolution constant ``tau`` of 20 ps, about twice the 10 ps of the
smallest inverter driving another at SS, and a window ``T_w`` of 50 ps,
wider than the flop's setup and hold window of about 40 ps. These are
assumptions, not characterized figures. Each crossing is taken to change at
most once per two fabric cycles (``f_data`` of 200 MHz), which is an upper
bound for all of them. ``req`` and ``ack`` each change only after the other
has crossed, the interrupt level falls only at a register write or a reset,
and resets are far rarer.

The settling time and MTBF of one synchronizer are listed below by receiving
clock.

=======================  ==========  ==========  ==========  ===================  ===================
Crossing                 Receiving   t_r,        t_r,        MTBF, 900 MHz        MTBF, 1 GHz
                         clock       900 MHz     1 GHz
=======================  ==========  ==========  ==========  ===================  ===================
AHB request (``req``)    core_clk    981 ps      870 ps      7.1 x 10^6 years     2.5 x 10^4 years
``core_rst_n``           core_clk    981 ps      870 ps      7.1 x 10^6 years     2.5 x 10^4 years
Acknowledge (``ack``)    fabric_clk  2,370 ps    2,370 ps    above 10^37 years    above 10^37 years
Core reset state         fabric_clk  2,370 ps    2,370 ps    above 10^37 years    above 10^37 years
Interrupt level          fabric_clk  2,370 ps    2,370 ps    above 10^37 years    above 10^37 years
=======================  ==========  ==========  ==========  ===================  ===================

The grade takes 111 ps of settling time from the two core-side
synchronizers, which shortens their MTBF about 290 times, and leaves the
three fabric-side ones as they are. The figures rest on ``tau``. At 25 ps
the core side falls to about 390 years at 900 MHz and 4 years at 1 GHz, so
``tau`` of the kit's flop at SS must be characterized before the figure at
1 GHz is relied on. The data that travels with the handshake keeps its bound
of one core period, 1.0 ns in the grade.

14.5 Testbench
--------------

The grade's testbench runs from a patch of the locked testbench, applied to
a copy as the revisions' patches are. The patch holds the grade's reset
length of 9 core cycles, and it gives the fabric clock a period of
2.506 ns, within 1% of 2.5 ns, and a start that moves with the run's seed,
so that the phase between the clocks sweeps. At exactly 1.0 and 2.5 ns the
edges of the two clocks meet at two relative phases only, half a core
period apart, so the crossing and reset tests would see two alignments
where 900 MHz gives many. Each run reports the phases that its reset
releases and handshake edges reach. The patch removes and loosens no
check.

With the phase swept, a rank-map write that a core reset cuts five fabric
cycles after its address phase is performed at some phases and dropped at
others, and at 900 MHz one cut seven cycles after it is answered OKAY at
some phases. Section 80B of the resets run therefore takes the outcome
from the response. A write answered ERROR must leave the entry all old or
all new, and a write answered OKAY must have been performed. A write still
waiting when the fabric side must have seen the core reset (interface
specification, section 6) must be answered ERROR. The section passes in
resets runs at 40 seeds, both periods.

15. Verification
================

The top-level testbench compares the ports with the reference model, the
interface specification and the limits of this specification. Some of its
checks go further and test values and cycles of this RTL that the interface
leaves free, because the mutants check counts a port in every cycle, valid
or not. These implementation checks are listed below with the run section
(run and marker) or the testbench check that makes them.

+--------------------------------------+------------------------+----------------------------------------------------+
| Check                                | Made by                | Why it is not an interface rule                    |
+======================================+========================+====================================================+
| Every beat of a lone frame leaves in | Operations 2E1, 2E2,   | The interface bounds only the first result beat,   |
| the cycle of section 6.1, a host     | 2E4 and 2E5, and every | by the latency limit. A repeater stage toward the  |
| frame one cycle after a network      | timed frame            | far edges, for which section 6.1 keeps spare       |
| frame                                | (``check_timing``)     | cycles, or a grant parked elsewhere moves these    |
|                                      |                        | cycles.                                            |
+--------------------------------------+------------------------+----------------------------------------------------+
| A host frame that meets the work     | Operations 2EC         | The flag is registered (section 6.2). A flag       |
| queue's hold flag starts one cycle   | (``held_cycles``)      | decoded in its own cycle, or a queue of another    |
| late, while frames arriving one and  |                        | depth, removes or moves the late cycle.            |
| two cycles later keep the lone       |                        |                                                    |
| timing                               |                        |                                                    |
+--------------------------------------+------------------------+----------------------------------------------------+
| A queued item discarded at a restart | Hazards 30B            | The interface fixes only that the item is          |
| takes an empty header slot, so the   | (``check_spacing``)    | discarded. Dropping it before issue takes no slot  |
| next tx header leaves four cycles    |                        | and is as correct.                                 |
| after the previous header at 4 lanes |                        |                                                    |
+--------------------------------------+------------------------+----------------------------------------------------+
| A held output takes 12 beats (two in | Backpressure 603       | The depth is the design's. Section 6.5 allows a    |
| its output stage, ten in its FIFO)   |                        | FIFO of 9 entries, which fails the check.          |
| before a frame for the other output  |                        |                                                    |
| is held up                           |                        |                                                    |
+--------------------------------------+------------------------+----------------------------------------------------+
| ``WAIT_STATUS`` shows a new oldest   | Registers 71D          | The interface allows 67 cycles. The edge follows   |
| waiter from exactly the core edge    | (``scan_read``)        | from the scan order, the request synchronizer and  |
| that ends its visit, and the earlier |                        | the cycle in which the bridge issues a read.       |
| one before that edge                 |                        |                                                    |
+--------------------------------------+------------------------+----------------------------------------------------+
| In the cycle in which ``tx_tvalid``  | Resets 808 (drain      | tdata is not defined while tvalid is low. The      |
| falls at a core reset, ``tx_tdata``  | check)                 | value follows from the output stage's load rule    |
| is the beat after the last one taken |                        | and the FIFO's read order.                         |
+--------------------------------------+------------------------+----------------------------------------------------+
| After a long core reset both output  | Resets 809 (receive    | As above. The value rests on every data register   |
| stages hold the low half of the      | pattern)               | from ``rx_tdata`` to the output stage loading in   |
| receive data taken at a fixed edge,  |                        | reset, and on the grant parked on the network.     |
| in both halves                       |                        | Only tvalid, tlast and tuser low are interface     |
|                                      |                        | rules.                                             |
+--------------------------------------+------------------------+----------------------------------------------------+
| ``irq`` is low three fabric edges    | Every core reset of    | The interface allows the fourth fabric edge,       |
| after the core logic resets, which   | every run (interrupt   | because a synchronizer flop that samples the level |
| is the fourth core edge after        | fall), and resets 80A  | next to its change can resolve either way. A       |
| ``core_rst_n`` falls                 | at nine alignments     | simulation never shows that edge.                  |
+--------------------------------------+------------------------+----------------------------------------------------+
| ``ahb_hrdata`` holds in every fabric | Every run (read data   | AHB-Lite defines read data only in the cycle that  |
| cycle in which ``ahb_hreadyout`` and | register)              | completes a read. A bridge that drives hrdata from |
| ``ahb_hresp`` are both low           |                        | a multiplexer of its response is as correct.       |
+--------------------------------------+------------------------+----------------------------------------------------+
| ``tx_tvalid`` and                    | Every core reset of    | The interface fixes cycle 4 only when the internal |
| ``host_out_tvalid`` are low from     | every run (reset       | reset follows the pin by three cycles. With four,  |
| cycle 4 after ``core_rst_n`` falls   | ports)                 | cycle 4 is its first cycle, in which a beat        |
|                                      |                        | already offered can still be taken.                |
+--------------------------------------+------------------------+----------------------------------------------------+

A failure of one of these checks after an RTL change needs the RTL's own
reason, found in the changed structure, and new expected values derived
from it. It is not an interface fault, and the interface is not changed to
match it.

A rank-map write cut by a core reset is held to the interface alone
(resets 80B, section 14.5). This RTL drops it when the reset starts up to
four fabric cycles after its address phase and performs it from six cycles
on, and at five cycles the outcome depends on the clocks' phase. Another
RTL that drops or performs it at other offsets passes as well.

16. Spare cells and metal-only changes
======================================

From release 1.4 the base and the 1 GHz grade carry spare cells, so that a
late change can be made in the metal and via masks alone after the base
layers are committed. Revision A is the case in point, since it waits for
the DMA neighbor's approval, which can come after the base layers are made.
Release 1.4 is therefore a new base stepping, built and signed off in full
with every base target. Revision A becomes a metal-only change on the
spares, and revision B, which belongs to the next stepping, stays an
all-layer change within the 300 instances of section 13 and keeps every
spare that it does not use. The RTL, the constraints and the targets do not
change, and releases 1.3 and earlier are built from their own commits.

16.1 Clusters
-------------

The spares stand in clusters of 22 cells. The table gives the contents of
one cluster and the connections of each cell.

============  =====  ========================  ======================================
Function      Count  Master                    Connections
============  =====  ========================  ======================================
Scan flop     2      ``SDFHx1_ASAP7_75t_R``    D low, CLK on the core tree, SE and
                                               SI in a core scan chain
Clock gate    1      ``ICGx1_ASAP7_75t_R``     CLK, ENA and SE low, output open
Tie-high      1      ``TIEHIx1_ASAP7_75t_R``   Drives the cluster's high inputs
Tie-low       1      ``TIELOx1_ASAP7_75t_R``   Drives the cluster's low inputs
Inverter      3      ``INVx1_ASAP7_75t_R``     A high
Buffer        2      ``BUFx2_ASAP7_75t_R``     A high
NAND2         2      ``NAND2x1_ASAP7_75t_R``   A and B high
NOR2          2      ``NOR2x1_ASAP7_75t_R``    A and B low
AOI21         2      ``AOI21x1_ASAP7_75t_R``   A1 and A2 high, B low
OAI21         2      ``OAI21x1_ASAP7_75t_R``   A1 and A2 low, B high
AOI22         1      ``AOI22x1_ASAP7_75t_R``   A1 and A2 high, B1 and B2 low
OAI22         1      ``OAI22x1_ASAP7_75t_R``   A1 and A2 low, B1 and B2 high
XOR2          1      ``XOR2x1_ASAP7_75t_R``    A and B high
XNOR2         1      ``XNOR2x1_ASAP7_75t_R``   A and B high
============  =====  ========================  ======================================

Every gate input sits on the tie of its non-controlling value, so a gate
that a change takes with some pins unused keeps the function of the pins
that it uses. Gate outputs are open. The high tie drives 23 inputs and the
low tie 19, within the design's fanout bound of 24. The kit's Liberty gives
its tie cells no load limit, so that bound is applied to them too.

16.2 Choice of cells
--------------------

In release 1.3 both revisions were all-layer changes. The cells that they
added (filler not counted) are listed below.

==========  =====  ==========  ================================================
Revision    Flops  Inverters   Other cells
==========  =====  ==========  ================================================
A           2      4           OA211x2, 2 AO32x1, AO331x1, OR2x2, OR3x1,
                               TIEHIx1
B           8      15          11 OA22x2, 8 AND2x2, 7 OA331x1, 6 OAI22x1,
                               4 NOR3x1, 3 OA332x1, 3 NOR2x1, 3 AO32x1,
                               3 AND5x1, 2 OR3x1, 2 AO21x1, OR4x1, AO33x2,
                               AO331x1, TIEHIx1
==========  =====  ==========  ================================================

The complex AND-OR gates are not kept as spares, since each maps onto two
levels of NAND2, NOR2, AOI and OAI gates. XOR2 and XNOR2 serve counters
and compares, and buffers and inverters give delay and polarity. Each gate
is of the smallest drive that repair may use. The flow bars the xp and x1p
drives, so that is x1, and x2 for the buffer, since the kit has no BUFx1.
The spares are RVT, because the cones that a late change touches
keep room at 900 MHz (the grant cone at least 150 ps), and faster spares
would only add leakage. A path that needs more than the spares give is an
all-layer change.

16.3 Grid and reach
-------------------

The clusters stand on a regular grid of at most 30 um in either direction.
The core of 237.87 x 157.14 um gives 8 columns and 6 rows at a pitch of
29.73 x 26.19 um. A grid point that falls on a macro or its halo moves to
the nearest free spot within half the smaller pitch (13.1 um), at least
1 um inside the core. It is dropped when there is no such spot, or when a
cluster already stands within that distance. Of the 48 grid points, 20
fall on a macro or its halo. Sixteen of them move into a pin channel or
above the context macro, and 4 find no free spot within reach and are
dropped, one on the context macro and three where the high halves of
banks 1 and 2 abut.

A grid point inside one of the three low-density squares kept for the
revisions (section 9.4) moves to the square's middle, and a square that
holds no grid point gets a cluster of its own there. In the base the
squares beside the operand arbiter and the register file each take a grid
point and the one beside the wait tracker gets its own cluster, 45 clusters
and 990 cells in all. In the grade only the arbiter's square takes a grid
point, so it has 46 clusters and 1,012 cells.

Every logic cell must lie within 21.2 um of a cluster, half the diagonal of
a 30 um square. The limit is checked on the final layout, because a moved
or dropped grid point widens the gap beside the macros.

16.4 Cost
---------

The area of the spares, from the kit's Liberty, is listed below.

============  =====  ==========  ===========
Group         Cells  Cluster     45 clusters
============  =====  ==========  ===========
Scan flops    2      0.729 um2   32.8 um2
Clock gate    1      0.262 um2   11.8 um2
Ties          2      0.087 um2   3.9 um2
Gates         17     1.735 um2   78.1 um2
All           22     2.814 um2   126.6 um2
============  =====  ==========  ===========

That is 1.2% of the 10,518 um2 of placed cells of the release 1.3 base.
Starting utilization is taken from the synthesized netlist, so the spares
leave it unchanged.

The 90 spare flops add 90 clock pins of 0.448 fF to the core tree, 40.3 fF
in all, or about 14 uW at 0.63 V and 900 MHz before their leaf wires and
their internal power. The spare clock gate is off the clock and costs no
clock power. On the clock, its pin alone would load 2.06 fF.

On the base of run 37 the spares' own cells draw 0.08 mW on the workload
at SS, nearly all of it the spare flops' clock power, and 2 uW of leakage.
The whole base draws 0.44 mW and 200 um2 more than the base of run 36,
because the tree took 98 more buffers to reach the 90 spare flops and hold
repair 653 more buffers. That exceeds the 0.06 mW of room that run 36 left
under release 1.1's power goal of 82.60 mW, so that goal is missed by
0.38 mW and stays listed with the spares as its cause. The goals on hold
buffers and cell area hold.

16.5 Flow
---------

The spares are created after global placement and before the clock tree.
Their names take the prefix ``spare_`` and the cluster's number, in order
of x and then y, followed by the role (``spare_07_nand2_1``,
``spare_07_tie_low``, ``spare_07_flop_0``). The tie nets are
``spare_NN_high`` and ``spare_NN_low``.

The gates, the ties, the clock gate and their nets are marked dont_touch,
so no repair sizes, buffers or removes them. The flops are left free for
the tree builder, which balances them like every other register, and are
stitched into the nearest core chain with the other scan flops. They count
in insertion delay, skew, chain lengths and every shift check.

Once detailed placement ends, every spare is held in place (FIRM), because
a metal-only change counts on their places. The dont_touch mark does not
stop legalization, and on the first build the clock tree and routing
stages moved 65 spares by up to 1.3 um (run 37).

The all-layer ECO stage carries the spares. Its netlist update takes them
by name from the base's netlist and scan chains into the patched netlist,
and its summary gives the number of spares before and after the change.

16.6 Metal-only changes
-----------------------

A metal-only change starts from the routed base database. The changed cones
come from synthesis of the patched RTL and are mapped onto the spare
functions. Each new gate or flop takes a free spare of its function, chosen
by an assignment that minimizes the wire length to the cone's fixed pins.
Base gates that the change no longer uses keep their places, with their
inputs tied and their outputs open. No cell is added, removed, moved or
resized, tap and filler cells included, and only the nets that the change
touches are routed again, incrementally. Timing is met by the choice of
spares, by spare buffers or inverter pairs as delay, and by routing
layers. The stage runs no repair that inserts or sizes a cell.

A change that needs a register connects a spare flop's D and QN. The flop
has no Q output, so the mapping takes the register's polarity. The new
register then sits on a balanced leaf of the core tree and in a scan chain,
as section 13 requires. Reset enters through spare gates into D, since
the core reset is used synchronously. A gated register can use the spare clock
gate, but its clock path is then not balanced and must be timed as such.

The layers that a metal-only change may alter are listed below.

===============================  =================================  ==========
Layers                           GDS layer / datatype               Change
===============================  =================================  ==========
M1 to M9, drawing, pin, label    19, 20, 30 to 90 / 0, 251, 2       Allowed
V1 to V9                         21, 25 to 95 / 0                   Allowed
LIG, LISD, V0                    16, 17, 18 / every datatype        None
Front-end layers                 All others                         None
===============================  =================================  ==========

LIG, LISD and V0 are made with the transistors, so they belong to the base
layers.

16.7 Own checks
---------------

The spares are covered by two of the project's own checks, listed below.

==================  ===========================================================
Check               Holds
==================  ===========================================================
Spare cells         Every planned spare in the final layout with its master,
                    at its place and orientation from detailed placement, and
                    unconnected (inputs on its own cluster's ties, outputs
                    open, flop D low) unless a metal-only revision lists it as
                    used. Each cluster complete by function, the largest
                    distance from a logic cell to a cluster at most 21.2 um,
                    and the spares used listed by function. Run in the own
                    checks of the base, the grade and each revision.
GDS layers          The revision's GDS against the base's, as a merged XOR of
                    every layer and datatype of the flattened top cell and a
                    comparison of labels by string and place. A difference
                    is allowed only on the metal and via layers above for
                    revision A, and on any layer for revision B. Run by
                    ``make eco-layers-REVISION``.
==================  ===========================================================
