=========================
scan_engine interface
=========================

1. Design
=========

The scan engine is one collective-offload prefix-scan engine of a 2x200G
cluster NIC, and the NIC places one per port. It takes collective frames from
the receive pipeline (``rx_``) and the rank's own vector from host DMA
(``host_in_``), and it sends results to the transmit pipeline (``tx_``) and to
host DMA (``host_out_``). The four streams are 256-bit AXI4-Stream interfaces
in the core clock domain. Software configures the engine through a 32-bit
AHB-Lite slave in the fabric clock domain, which also drives one interrupt.

This document gives what is seen at the ports and registers. The function
behind them (schedules, result rules, number formats, drop and poison rules)
is in the specification, and section references of the form "specification,
section N" point there.

2. Ports
========

The ports of ``scan_engine`` are listed in the table below. They are the
same for both lane counts that the RTL supports, ``LANES`` of 4 (the
default) and 8.

==================  =====  =====  ============  ==============================================
Port                Dir    Width  Clock         Description
==================  =====  =====  ============  ==============================================
core_clk            in     1                    Core clock, 900 MHz (1.111 ns), or 1 GHz
                                                (1.0 ns) in the 1 GHz grade
core_rst_n          in     1      async         Core reset, active low, asserted and released
                                                asynchronously, synchronized inside
fabric_clk          in     1                    Fabric clock, 400 MHz (2.5 ns), asynchronous
                                                to core_clk
fabric_rst_n        in     1      fabric_clk    Fabric reset, active low, asserted at any time,
                                                released on a rising edge of fabric_clk
rx_tvalid           in     1      core_clk      Receive beat valid
rx_tready           out    1      core_clk      Receive beat ready
rx_tdata            in     256    core_clk      Receive data
rx_tkeep            in     32     core_clk      Byte enables, all ones on every beat
rx_tlast            in     1      core_clk      Last beat of a frame
rx_tuser            in     1      core_clk      Error flag, sampled on the last beat only
host_in_tvalid      in     1      core_clk      Host-contribution beat valid
host_in_tready      out    1      core_clk      Host-contribution beat ready
host_in_tdata       in     256    core_clk      Host-contribution data
host_in_tkeep       in     32     core_clk      Byte enables, all ones on every beat
host_in_tlast       in     1      core_clk      Last beat of a frame
host_in_tuser       in     1      core_clk      Error flag, sampled on the last beat only
tx_tvalid           out    1      core_clk      Transmit beat valid
tx_tready           in     1      core_clk      Transmit beat ready
tx_tdata            out    256    core_clk      Transmit data
tx_tkeep            out    32     core_clk      Always all ones
tx_tlast            out    1      core_clk      Last beat of a frame
tx_tuser            out    64     core_clk      Destination header on the header beat, error mark
                                                in bit 0 of the last beat, zero otherwise
host_out_tvalid     out    1      core_clk      Host-result beat valid
host_out_tready     in     1      core_clk      Host-result beat ready
host_out_tdata      out    256    core_clk      Host-result data
host_out_tkeep      out    32     core_clk      Always all ones
host_out_tlast      out    1      core_clk      Last beat of a frame
host_out_tuser      out    1      core_clk      Error mark on the last beat, zero otherwise
ahb_hsel            in     1      fabric_clk    Slave select
ahb_haddr           in     16     fabric_clk    Byte address
ahb_htrans          in     2      fabric_clk    Transfer type
ahb_hwrite          in     1      fabric_clk    Write when high
ahb_hsize           in     3      fabric_clk    Transfer size, only word (0b010) is accepted
ahb_hburst          in     3      fabric_clk    Not used, a burst is taken as single transfers
ahb_hprot           in     4      fabric_clk    Not used
ahb_hwdata          in     32     fabric_clk    Write data
ahb_hready          in     1      fabric_clk    Previous transfer complete
ahb_hreadyout       out    1      fabric_clk    Transfer complete
ahb_hrdata          out    32     fabric_clk    Read data
ahb_hresp           out    1      fabric_clk    Response, 0 OKAY, 1 ERROR
irq                 out    1      fabric_clk    Interrupt, high while any bit of IRQ_STATUS
                                                is set with its IRQ_ENABLE bit. It follows a
                                                change of IRQ_STATUS or IRQ_ENABLE in the
                                                core domain after one core cycle and no later
                                                than the fourth rising edge of fabric_clk.
scan_en             in     1      both          Scan shift enable and clock-gate test enable,
                                                low in functional mode
scan_in             in     8      both          Scan chain inputs, chains 0 to 6 on core_clk,
                                                chain 7 on fabric_clk
scan_out            out    8      both          Scan chain outputs
==================  =====  =====  ============  ==============================================

A beat moves on a stream in a cycle where its tvalid and tready are both high.
The engine holds an output beat and its tvalid until the beat is taken, except
when a core reset cuts it (section 6). While tvalid is low, tdata carries no
beat and its value is not defined. The input streams must carry whole
beats (tkeep all ones). Output frames do not interleave on one stream. Every
stream output other than the constant tkeep, ready included, comes from a
register, and the ready inputs (``tx_tready``, ``host_out_tready``) reach
only the two registers of their output stage.

The array takes one payload beat per cycle at 8 lanes and one every two cycles
at 4 lanes, and each frame's header takes one more cycle (specification,
section 5). A frame of LEN payload beats therefore takes LEN + 1 cycles at 8
lanes and 2 LEN + 1 at 4 lanes. ``rx_tready`` and ``host_in_tready`` drop in
some cycles whenever the two input streams together offer frames faster than
that, which at 4 lanes happens above 76.8 Gb/s of payload for 1-beat frames
and above 111.7 Gb/s for 16-beat frames (115.2 Gb/s at most).

The latency of a frame is bounded. A frame that finds the pipeline empty and
both outputs ready, that is not parked, and whose first payload beat follows
its header without a gap puts the first payload beat of each output frame
that it causes on the output pins no later than cycle 14, where cycle 0 is
the cycle after the edge that takes the input header (the latency limit of
the specification, section 1.3). The cycles of later beats, and of frames
that meet other work, are not fixed.

Each output buffers the beats issued for it while its tready is low. Once
that buffer is full, the next beat for the held output waits at issue and
every beat behind it waits too, so a held output in time stops both inputs
and new frames on the other output.

3. Frame formats
================

3.1 Beats
---------

Each frame on the four streams is one header beat followed by ``LEN`` payload
beats, where ``LEN`` is the communicator's frame length (1, 2, 4, 8 or 16
beats, set by ``beats_log2`` in its context entry). Payload word ``i`` (bits
``32i+31:32i``) is handled by lane ``i`` at 8 lanes. At 4 lanes lane ``i``
handles words ``i`` and ``i + 4``, in consecutive cycles. A BF16 word holds
two values, one in bits 15:0 and one in bits 31:16. The payload beats of a
frame are beats ``0`` to ``LEN-1`` of its segment's vector.

3.2 Header beat
---------------

The header beat has the layout below, in 32-bit words with word 0 in bits
31:0. Bits not listed are reserved and zero.

====  =====  ================  =====================================================
Word  Bits   Field             Meaning
====  =====  ================  =====================================================
0     3:0    kind              1 network scan frame, 2 host contribution, 3 host result
0     9:4    communicator      0 to 63
0     17:10  sequence          Collective sequence number, modulo 256
0     26:18  source rank       Rank of the sender, 0 to 511
0     30:27  step              Schedule step, 0 to 15
1     1:0    segment           0 to 3
1     6:2    length            Payload beats, 1 to 16
1     8:7    dtype             0 INT32, 1 FP32, 2 BF16 pair
1     10:9   op                0 sum, 1 min, 2 max
1     11     exclusive         1 for an exclusive scan
1     12     error             Output frames only, zero in this revision
2     8:0    destination rank  Rank of the receiver, 0 to 511
====  =====  ================  =====================================================

The use of each field on each stream is given in the next table. "Context"
means the value in the communicator's context entry (specification, section
2.2), "this rank" is the entry's ``rank``, "the count" is the segment count of
the entry, and "a receive step" is a step at which this rank receives in its
schedule.

====================  ==================  ==================  ================  ============
Field                 rx (checked)        host_in (checked)   tx (sent)         host_out
====================  ==================  ==================  ================  ============
kind                  1                   2                   1                 3
communicator          active              active              communicator      communicator
sequence              current or next     current or next     current           current
source rank           below the size P    not checked         this rank         this rank
step                  a receive step      0                   send step         0
segment               below the count     below the count     segment           segment
length                LEN                 LEN                 LEN               LEN
dtype, op, exclusive  context             context             context           context
error                 0                   0                   0                 0
destination rank      this rank           0                   partner rank      0
====================  ==================  ==================  ================  ============

The error bit of an output header is the OR of bit 12 of word 1 of the
header slot and the error mark of the header beat. Neither is set in this
revision, because a frame is found poisoned only at a payload beat, after its
header has been issued, so the bit is 0. A receiver relies on the error mark
in ``tuser`` on the last beat. Words 3 to 7 of an output header are zero. The
host-result header carries the same fields with kind 3, step 0 and
destination rank 0.

3.3 Sideband
------------

``rx_tuser[0]`` and ``host_in_tuser[0]`` flag an input frame as bad and are
sampled on its last beat only. On ``tx``, the header beat carries in
``tx_tuser`` the 64-bit destination header held in the rank map at index
``(map_base + destination rank) mod 512``. On payload beats ``tx_tuser`` is
zero except bit 0 of the last beat, which is the error mark.
``host_out_tuser[0]`` is the error mark on the last beat and zero elsewhere.

3.4 Output frames
-----------------

A transmit frame is sent for each send of the schedule, and one host-result
frame is sent per segment and collective, carrying the rank's result. When
both come from one issue of the array, they are issued together and leave on
the two streams independently. The payload of a transmit frame is the value
that the schedule sends (specification, section 2.4), and that of a
host-result frame is the inclusive or exclusive result (specification, section
2.7). Frames leave each stream in the order the array issued them.

3.5 Dropped frames
------------------

An input frame that fails a check at its header is dropped whole. All its
beats up to ``tlast`` are taken and discarded, nothing in the engine changes,
``DROP_COUNT`` counts it, ``DROP_CAUSE`` records it and ``IRQ_STATUS.DROP`` is
set. The checks are made in the order of the table, and the first that fails
gives the cause.

=====  ===============  ================================================================
Cause  Name             Condition
=====  ===============  ================================================================
8      disabled         ``CONTROL.ENABLE`` is 0
1      malformed        Wrong kind for the stream, a reserved bit set (word 0 bit 31,
                        word 1 bits 31:12 with the error bit, word 2 bits 31:9, words 3
                        to 7), dtype or op code 3, a length of 0 or above 16, a host
                        frame with a step or destination rank other than 0, ``tlast``
                        on the header beat, or tkeep not all ones on the header beat
2      inactive         The communicator's ``ACTIVE`` bit is 0
5      mismatch         Length, dtype, op or exclusive differ from the context, the
                        destination rank is not this rank (rx), or the step is not a
                        receive step of this rank in its schedule (rx)
6      rank             Source rank not below the communicator size P (rx)
7      segment          Segment not below the segment count
3      sequence         Sequence neither the current collective nor the next one
4      stale            Step below the segment's current step, a step already parked,
                        a segment that has its final value, or a host frame for a
                        segment whose contribution is already stored or early
=====  ===============  ================================================================

Only rx and host_in frames are checked and dropped. Internal work and
register accesses go on while ``CONTROL.ENABLE`` is 0.

The checks have two limits. The source rank is checked only against the size,
not against the partner of the step (``r - d``), so a frame from a wrong rank
that passes the other checks is combined. The park entries of the context are
not checked against the step count (specification, section 2.2). Software and
the network must keep both rules.

3.6 Poisoned frames
-------------------

A frame that passed its header checks can still fail later. It is then
poisoned at the first of these beats:

* the beat with ``tlast`` when it comes before the last payload beat (beat
  ``LEN - 1``) (truncated frame),
* the last payload beat (beat ``LEN - 1``), when it does not carry ``tlast``
  (over-long frame),
* a payload beat whose tkeep is not all ones,
* the last beat when its ``tuser[0]`` is set.

The poisoning beat is still issued, as the last beat of the frame, so output
frames started by the poisoned frame end at the corresponding output beat with
``tlast`` and the error mark, and a truncated input gives shortened outputs.
Later beats of the input frame are discarded up to its ``tlast``. Beats
already combined are not undone. The communicator's ``ACTIVE`` bit is cleared,
and this wins over an ``ACTIVE`` write in the same cycle. Its pending internal
work is discarded, ``EVENT`` records the failure with ``ERROR`` set and the
frame's own sequence number, ``IRQ_STATUS.ERROR`` is set and ``POISON_COUNT``
counts the frame. The poisoned frame posts this error event only, and no
completion event, even when it was the last frame of its collective. Software
restarts the collective by stopping and activating the communicator again on
every rank (integration notes, section 2.2).

4. Registers
============

4.1 Access
----------

Registers are 32-bit words at byte offsets within the 64 KB window of
``ahb_haddr``. Only word transfers (``ahb_hsize`` 0b010) at word-aligned
offsets are accepted. A transfer to an offset not in the map, a transfer of
another size or alignment, and any transfer while the core domain is in reset
get a two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait OKAY.

Each accepted transfer crosses into the core domain and back, so
``ahb_hreadyout`` is low for several fabric cycles. The number of wait states
is not fixed. A write has taken effect in the core domain when its OKAY
response is given. Writes to read-only registers and reserved bits are
ignored and answered OKAY, reserved bits read as zero, and the write-only
registers ``CTX_CMD`` and ``MAP_CMD`` read as zero.

The access types are RO (read only), RW (read and write), W1C (write 1 to
clear), WO (write only) and RC (read only, a read clears ``VALID``).

4.2 Register map
----------------

The table lists the registers with their reset values after a core reset.
Every register resets to zero except ``ID``, which is a constant, and
``XBAR_MATRIX``.

======  ==============  ======  ==========  ==============================================
Offset  Name            Access  Reset       Content
======  ==============  ======  ==========  ==============================================
0x000   ID              RO      0x5C4E0104  Identification and lane count, 0x5C4E0108
                                            at 8 lanes
0x004   CONTROL         RW      0x00000000  Engine enable
0x008   IRQ_STATUS      W1C     0x00000000  Interrupt status
0x00C   IRQ_ENABLE      RW      0x00000000  Interrupt enables
0x010   ACTIVE_LO       RW      0x00000000  Active vector, communicators 31 to 0
0x014   ACTIVE_HI       RW      0x00000000  Active vector, communicators 63 to 32
0x018   EVENT           RC      0x00000000  Last completed or failed collective
0x01C   DROP_COUNT      RO      0x00000000  Dropped frames, saturating
0x020   DROP_CAUSE      RO      0x00000000  Cause of the last drop
0x024   POISON_COUNT    RO      0x00000000  Poisoned frames, saturating
0x028   TIMESTAMP       RO      0x00000000  Tick count
0x02C   TICK_DIVIDER    RW      0x00000000  Core cycles per tick, minus 1
0x030   WAIT_STATUS     RO      0x00000000  Longest waiting segment
0x034   LATE_LIMIT      RO      0x00000000  Reserved, reads zero
0x038   XBAR_MATRIX     RW      0x00000003  Crossbar connection matrix
0x040   CTX_DATA0       RW      0x00000000  Context static bits 31:0 to write
0x044   CTX_DATA1       RW      0x00000000  Context static bits 63:32 to write
0x048   CTX_DATA2       RW      0x00000000  Context static bits 95:64 to write
0x04C   CTX_CMD         WO      0x00000000  Context read or write command
0x060   CTX_READ0..7    RO      0x00000000  Context entry bits 31:0 to 255:224 of the last
                                            read, at 0x060, 0x064 and on to 0x07C
0x080   MAP_INDEX       RW      0x00000000  Rank-map index
0x084   MAP_DATA_LO     RW      0x00000000  Destination header bits 31:0
0x088   MAP_DATA_HI     RW      0x00000000  Destination header bits 63:32
0x08C   MAP_CMD         WO      0x00000000  Rank-map read or write command
======  ==============  ======  ==========  ==============================================

Offsets 0x03C, 0x050 to 0x05C and 0x090 and above are not in the map.

4.3 Register fields
-------------------

The fields of the registers that hold more than one value are given below.
Bits not listed are reserved.

==============  =====  ==================  ====================================================
Register        Bits   Field               Meaning
==============  =====  ==================  ====================================================
ID              31:16  MAGIC               0x5C4E
ID              15:8   REVISION            0x01
ID              3:0    LANES               Lane count, 4 or 8
CONTROL         0      ENABLE              Frames on rx and host_in are taken for processing only
                                           while set, and dropped with cause 8 while clear. 0
                                           after reset, so the engine starts disabled.
IRQ_STATUS      0      DROP                A frame was dropped
IRQ_STATUS      1      ERROR               A collective ended with an error event (poisoned)
IRQ_STATUS      2      DONE                A collective completed without error
IRQ_STATUS      3      reserved            Late-rank flag of a later revision, reads zero
IRQ_ENABLE      2:0    ENABLE              One enable per IRQ_STATUS bit 2:0
EVENT           31     VALID               An event is held, cleared by the read that returns it
EVENT           30     ERROR               The collective failed
EVENT           21:16  COMMUNICATOR        Communicator of the event
EVENT           7:0    SEQUENCE            Sequence number of the completed or failed collective
DROP_CAUSE      31     VALID               A drop has been recorded, set until the next core reset
DROP_CAUSE      27:24  CAUSE               Cause code of the last drop (section 3.5)
DROP_CAUSE      21:16  COMMUNICATOR        Communicator field of the last dropped header
TICK_DIVIDER    15:0   DIVIDER             A tick every DIVIDER + 1 core cycles
WAIT_STATUS     31     VALID               A segment is waiting
WAIT_STATUS     21:16  COMMUNICATOR        Communicator of the segment that has waited longest.
                                           COMMUNICATOR and AGE are not defined while VALID is 0.
WAIT_STATUS     7:0    AGE                 Its wait in ticks, saturating at 255
XBAR_MATRIX     0      TX_INCLUSIVE        Inclusive value to tx (direct crosspoint)
XBAR_MATRIX     1      HOST_OUT_HOST       Host value to host_out (direct crosspoint)
XBAR_MATRIX     2      HOST_OUT_INCLUSIVE  Inclusive value to host_out (mirror crosspoint)
XBAR_MATRIX     3      TX_HOST             Host value to tx (mirror crosspoint)
CTX_CMD         5:0    COMMUNICATOR        Entry to access
CTX_CMD         8      WRITE               1 writes CTX_DATA0..2 to the static part, 0 reads the
                                           whole entry into CTX_READ0..7
MAP_INDEX       8:0    INDEX               Rank-map entry, 0 to 511
MAP_CMD         0      WRITE               1 writes MAP_DATA to entry MAP_INDEX, 0 reads the entry
                                           into MAP_DATA_LO and MAP_DATA_HI
==============  =====  ==================  ====================================================

``DROP_COUNT`` and ``POISON_COUNT`` hold at 0xFFFFFFFF. ``TIMESTAMP`` counts
ticks and wraps at 2^32. With the reset divider of 0 it counts core cycles. A
new divider applies from the next tick, which comes at once if the prescaler
has already passed the new value.

Writing ``ACTIVE_LO`` or ``ACTIVE_HI`` sets all 32 bits of that half. A bit
written 1 where it was 0 activates the communicator, a bit written 0 stops it,
and a bit written with its present value is unchanged. Activation starts the
communicator at sequence 0 with clean step state (specification, section 2.3).
Reads return the active vector, in which a poisoned collective also clears its
bit.

Each segment of a communicator waits, for ``WAIT_STATUS``, from its first
accepted frame of the current collective (a host store, a combine or a park
of a network frame of that segment and collective) until the segment is done
after its last send (specification, section 2.8), the collective completes or
fails, or the communicator is stopped. Resends before the last do not
restart the age. A frame of
the next collective starts no wait. A completion that finds frames of the next
collective already stored early or parked starts the waits of those frames'
segments. A segment's age counts ticks from the later of its start and its
last host store, host replay, combine or replay, and saturates at 255.
``WAIT_STATUS`` shows the oldest waiting segment by its communicator and age.
Each segment keeps a 9-bit start stamp, a waiting flag and a saturation flag.
The tracker takes each change two cycles after its decision, and
``WAIT_STATUS`` shows it from the fourth cycle after the decision. The
tracker ignores a change of a communicator that is not active when the change
reaches it, and a stop wins over a change in the same cycle. A stopped
communicator leaves ``WAIT_STATUS`` at once. A scan visits the four segments
of one communicator per cycle and keeps the oldest waiter and the runner-up,
so the runner-up is shown at once when the oldest steps or completes, and any
other change is seen within 67 cycles (a scan of 64 cycles and the three
cycles from a read to the kept pair), and in revision B, whose scan pauses
for decisions and failures, within 99 cycles at 4 lanes and 131 at 8 lanes,
one more for each failure meanwhile. A segment changed between its read and
the visit is left out of that visit. When two have the same age, the lower
communicator number is shown. The age read through the bus can be one tick
behind.

The crossbar has a direct and a mirror crosspoint for each output. The reset
value 0x3 sends the inclusive value to tx and the host value to host_out. When
both crosspoints of an output are closed, the direct one wins. A beat whose
crosspoints to an output are both open is dropped on that output, so frames
for it are lost, and its output credit returns at once. The matrix is sampled
at each output frame's header, so a write does not split a frame.

4.4 Context and rank-map access
-------------------------------

A context write is made by writing the static words to ``CTX_DATA0`` to
``CTX_DATA2`` and then ``CTX_CMD`` with ``WRITE`` set. The write changes bits
95:0 of the entry and keeps the dynamic part. A context read is made by
writing ``CTX_CMD`` with ``WRITE`` clear, after which ``CTX_READ0`` to
``CTX_READ7`` hold the whole entry. For an active communicator the dynamic
part reads as the next frame will use it, which is zero after activation until
the first frame that is not dropped. The dynamic part of an inactive
communicator has no meaning.

A rank-map write is made by writing ``MAP_INDEX``, ``MAP_DATA_LO`` and
``MAP_DATA_HI`` and then ``MAP_CMD`` with ``WRITE`` set. A read writes
``MAP_CMD`` with ``WRITE`` clear and overwrites ``MAP_DATA_LO`` and
``MAP_DATA_HI`` with the entry.

The transfer that writes ``CTX_CMD`` or ``MAP_CMD`` completes only when the
access is done. Both pass through the header pipeline between frames (the
rank-map access also through the array), so they wait while back-pressure on
an output holds the pipeline. Only one command is outstanding at a time,
because the bus is held until it completes.

4.5 Revision B registers
------------------------

Revision B defines the reserved offset and bits below (specification, section
13.3). The base revision and revision A keep them reserved, reading zero.

==============  =====  ==================  ====================================================
Register        Bits   Field               Meaning
==============  =====  ==================  ====================================================
IRQ_STATUS      3      LATE                A waiting step has waited longer than LATE_LIMIT
                                           ticks, sticky, write 1 to clear
IRQ_ENABLE      3      LATE_ENABLE         Enable of IRQ_STATUS bit 3
LATE_LIMIT      5:0    LIMIT               Read and write, 0 after a core reset. The flag is
                                           set while the wait tracker's output behind
                                           WAIT_STATUS is VALID with AGE > LIMIT, when a scan
                                           read finds a waiting segment above LIMIT, and when a
                                           decision or a failure ends a wait above it
==============  =====  ==================  ====================================================

In revision B a write of ``ACTIVE_LO`` or ``ACTIVE_HI`` takes effect as a
whole, and is answered, only once the wait tracker's scan has read every
communicator of its half, up to 146 core cycles (4 lanes) or 194 (8 lanes)
after it reaches the core domain and one more for each failure meanwhile
(specification, section 13.3), so ``ahb_hreadyout`` stays low that much
longer than for other writes.

5. Requests that meet
=====================

Requests can meet on one address or resource in the cases below. The table
gives the outcome, or states that the order is free.

+--------------------------+--------------------------------------------------------------------+
| Case                     | Outcome                                                            |
+==========================+====================================================================+
| AHB context write and    | The context entry has one writer, the read-modify-write slot of    |
| packet path on the same  | the header pipeline. A context command enters that pipeline as a   |
| context entry            | one-beat frame at a frame boundary, with the highest priority, so  |
|                          | the order is the arbitration order. A frame whose header passes    |
|                          | the slot before the command uses the old static words, and a frame |
|                          | after it uses the new ones. No frame sees a mix. A frame accepted  |
|                          | after the OKAY of the CTX_CMD write uses the new words. The        |
|                          | dynamic part is kept.                                              |
+--------------------------+--------------------------------------------------------------------+
| Two frames on one        | Frames never interleave. They are decided in grant order, and the  |
| segment                  | second sees the step state that the first left. Which of two steps |
|                          | arrives first is free. A frame for a later step is parked and      |
|                          | replayed in step order, so the result is the same bit for bit. A   |
|                          | second frame for the same step is dropped (cause 4).               |
+--------------------------+--------------------------------------------------------------------+
| Host and network frames  | The order is free. A network frame that arrives before the host    |
| on one accumulator       | frame is parked and replayed after the host store, and the result  |
|                          | is the same bit for bit.                                           |
+--------------------------+--------------------------------------------------------------------+
| AHB rank-map write and a | Both are issued through the array, one per slot, in issue order.   |
| transmit header read     | An output header issued before the write's slot carries the old    |
|                          | entry, and one issued after it carries the new entry, never a mix. |
|                          | Output headers of frames accepted after the OKAY of the MAP_CMD    |
|                          | write carry the new entry.                                         |
+--------------------------+--------------------------------------------------------------------+
| ACTIVE write and a frame | The active bit is checked when a header is decided. A frame        |
| in flight                | decided before the write is processed to its end, and its output   |
|                          | frames are sent whole. Frames decided after a stop are dropped     |
|                          | (cause 2), and queued internal work of the communicator is         |
|                          | discarded. Frames decided after an activation see sequence 0 and   |
|                          | clean step state, and so does the next frame when the activation   |
|                          | and a decision of the communicator fall in one cycle.              |
+--------------------------+--------------------------------------------------------------------+
| Revision B: ACTIVE write | The write takes effect at the time given in section 4.5. Frames    |
| and a frame in flight    | decided before then see the old bits. A collective that fails      |
|                          | meanwhile is activated again by the write if the write gives its   |
|                          | bit as 1.                                                          |
+--------------------------+--------------------------------------------------------------------+
| ACTIVE write and a       | The poison wins, and the bit is cleared.                           |
| poisoned frame of the    |                                                                    |
| communicator in one cycle|                                                                    |
+--------------------------+--------------------------------------------------------------------+
| Frames of an aborted     | A frame of the failed collective that arrives after the new        |
| collective and its       | activation can carry sequence 0 or 1 and is then taken by the      |
| restart                  | restarted collective. Software must quiesce the senders before it  |
|                          | activates the communicator again (integration notes, section 2.2). |
+--------------------------+--------------------------------------------------------------------+
| CONTROL.ENABLE cleared   | A frame decided before the write completes normally. Later rx and  |
| with frames in flight    | host_in frames are dropped (cause 8). Internal work (replays and   |
|                          | resends) goes on.                                                  |
+--------------------------+--------------------------------------------------------------------+
| IRQ_STATUS clear and a   | The event wins, and the bit stays set.                             |
| new event in one cycle   |                                                                    |
+--------------------------+--------------------------------------------------------------------+
| EVENT read and a new     | The read returns the old content, and the new event is held with   |
| event in one cycle       | VALID set. Between reads, a later event overwrites an earlier one. |
+--------------------------+--------------------------------------------------------------------+
| XBAR_MATRIX write during | The new matrix applies from the next output frame header.          |
| traffic                  |                                                                    |
+--------------------------+--------------------------------------------------------------------+
| Network and host frames  | Base revision and revision B: a network frame eligible at a pick   |
| waiting at one pick      | always goes first. Revision A: three network frames for each host  |
|                          | frame, in the order given in the specification (section 13.2). A   |
|                          | core reset clears its count, so after it the network gets the      |
|                          | first three frames; a fabric reset leaves the count. Either way    |
|                          | the grant is held to the frame's last beat.                        |
+--------------------------+--------------------------------------------------------------------+
| Revision B: IRQ_STATUS   | The set wins while the wait tracker's output is above the limit,   |
| bit 3 clear while a step | and the bit stays set. Clearing IRQ_ENABLE bit 3 removes the       |
| waits above LATE_LIMIT   | interrupt.                                                         |
+--------------------------+--------------------------------------------------------------------+
| Revision B: LATE_LIMIT   | The new limit applies from the cycle after the write takes effect. |
| write while a step waits | A flag already set stays set.                                      |
+--------------------------+--------------------------------------------------------------------+
| Frame of collective n+2  | Dropped (cause 3). Software must not start collective n+2 on a     |
|                          | communicator before collective n has completed on every rank.      |
+--------------------------+--------------------------------------------------------------------+
| Core reset and an AHB    | The transfer gets ERROR. A write answered with ERROR may or may    |
| transfer                 | not have been performed.                                           |
+--------------------------+--------------------------------------------------------------------+
| Fabric reset and a       | The core side finishes the cut access without answering it, and    |
| pending AHB access       | only then serves a new request, so every response belongs to its   |
|                          | own transfer. The cut access is performed or not, and a read of    |
|                          | EVENT that it made may have cleared VALID.                         |
+--------------------------+--------------------------------------------------------------------+

6. Ports during reset
=====================

The table gives what each group of ports does while each reset is asserted.
The internal core reset follows ``core_rst_n`` by three to four core cycles at
assertion and at release. The fabric side sees the internal core reset two to
three fabric cycles later.

+------------------+----------------------------------------------+----------------------------+
| Ports            | core_rst_n asserted                          | fabric_rst_n asserted      |
+==================+==============================================+============================+
| rx_tready,       | Low while the internal core reset is         | No effect                  |
| host_in_tready   | asserted. Beats taken between the pin        |                            |
|                  | assertion and the internal reset are lost.   |                            |
+------------------+----------------------------------------------+----------------------------+
| tx_tvalid,       | Low from the second cycle of the internal    | No effect                  |
| host_out_tvalid  | core reset to its end. In its first cycle a  |                            |
|                  | beat already offered can still be taken. A   |                            |
|                  | frame under way is cut without tlast, and    |                            |
|                  | its remaining beats are lost.                |                            |
+------------------+----------------------------------------------+----------------------------+
| Other tx and     | tlast and tuser are 0 from the second cycle  | No effect                  |
| host_out outputs | of the internal reset, tdata is not defined, |                            |
|                  | and tkeep stays all ones.                    |                            |
+------------------+----------------------------------------------+----------------------------+
| ahb_hreadyout,   | Every transfer, a waiting one included, gets | hreadyout high, hresp 0    |
| ahb_hresp,       | a two-cycle ERROR while the fabric side sees | and hrdata 0. No transfer  |
| ahb_hrdata       | the core reset.                              | is taken.                  |
+------------------+----------------------------------------------+----------------------------+
| irq              | Low no later than the fourth rising edge of  | Low                        |
|                  | fabric_clk after the internal core reset,    |                            |
|                  | once the cleared status is seen in the       |                            |
|                  | fabric domain.                               |                            |
+------------------+----------------------------------------------+----------------------------+

tdata of tx and host_out stays not defined after a core reset until the first
beat on its stream. The output stage loads its data register in every cycle of
the reset from whatever the pipeline holds, which depends on the work that the
reset cut, and holds that value while tvalid is low. Users must not rely on
it, since tdata is not defined then.

A frame cut by a core reset leaves the transmit pipeline and host DMA with a
partial frame, and the engine's next beat on that stream is the header of a
new frame. Both neighbors must discard a partial frame when ``core_rst_n`` is
asserted, either by sharing the reset or by detecting it.

After a core reset, ``rx_tready`` and ``host_in_tready`` can rise in the first
cycle after the internal reset is released. Because ``CONTROL.ENABLE`` is then
0, a frame taken at that point is dropped with cause 8. AHB transfers that
start within five fabric cycles after ``core_rst_n`` rises can still get
ERROR, and a transfer answered OKAY is performed normally.

After a fabric reset, the AHB slave takes a transfer in the first fabric cycle
after release. If the core side is still finishing an access cut by the reset,
the new transfer waits for it and then gets its own response. The interrupt
output follows the interrupt state again within three fabric cycles.
