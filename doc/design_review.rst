==========================
scan_engine design review
==========================

1. Findings
===========

The plan of the scan engine was reviewed twice before design work, each time
by reviewers who were given only the requirements and the plan. Each finding
is a failing case worked through the plan step by step. The plan was changed
for every finding, and no requirement was eased. Findings O1 to O5 concern
ordinary operation, L1 to L5 limits, errors and mode changes, and B1 and B2
budgets. R1 to R6 come from the second review. K1 is a known weakness of the
built design that has no fix in the engine. M1 and M2 come from the mutants
check of the built design: surviving mutants whose effect the ports show. A
mutant is not a change to the design, so each of these rows gives why the
bench let the mutant through and what was done about the bench or the
specification. Section 4 holds two findings of the base closure (P1, P2) and
section 5 the review of revisions A and B (E1 to E10).

The table gives each finding with its severity, the fix and the test or run
that covers it. Testbench runs are named by their ``+test`` argument. Each
test named here exists and passes, and K1 and M2 have none.

+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| ID  | Failing case                             | Severity | Fix                                  | Covered by             |
+=====+==========================================+==========+======================================+========================+
| O1  | Sequential INT32 exclusive scan with     | High     | Each lane produces the transmit      | +test=operations,      |
|     | four ranks. Rank 1 must send X0 + X1 to  |          | value and the host value, and the    | +test=doubling         |
|     | rank 2 but return X0 to its host, so a   |          | crossbar sends each to its output    |                        |
|     | single value per beat gets one output    |          | (specification, 2.7).                |                        |
|     | wrong on every middle rank.              |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| O2  | Host stores, parks, replays and resends  | High     | The goal counts every slot, header   | +test=workload         |
|     | take issue slots as combines do. A goal  |          | slots included, and each schedule's  |                        |
|     | that counted only combined beats failed  |          | network rate is derived from the     |                        |
|     | on any workload that carries the rank's  |          | budget. At 4 lanes a one-cycle       |                        |
|     | own data.                                |          | header slot counts as half a beat,   |                        |
|     |                                          |          | so the goal reads occupancy          |                        |
|     |                                          |          | (specification, 5).                  |                        |
|     |                                          |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| O3  | With back-to-back 4-beat frames the      | High     | Each output header takes the slot    | +test=backpressure     |
|     | second transmit header met the first     |          | that its input header leaves and     |                        |
|     | frame's third beat, 1-beat frames        |          | holds a credit (specification, 6.2). |                        |
|     | interleaved, and headers held no credit. |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| O4  | A dependent FP32 beat issued one cycle   | Medium   | The header slot puts dependent slots | +test=hazards          |
|     | after its producer read a stale sum, and |          | at least 2 apart, and 3 apart within |                        |
|     | a producer in EX2 or EX3 held it longer  |          | a phase at 4 lanes. A floating-point |                        |
|     | than needed.                             |          | consumer waits only at distance 2    |                        |
|     |                                          |          | (specification, 6.3).                |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| O5  | A replayed final step of an exclusive    | Medium   | Such a replay takes two frames, and  | +test=hazards          |
|     | INT32 sum needs three stored operands    |          | a write-back that meets a read waits |                        |
|     | against two read ports, and one empty    |          | in the bank's write buffer, which    |                        |
|     | slot makes a write-back meet a read in   |          | reads check. At 4 lanes each macro   |                        |
|     | its bank.                                |          | has a buffer of its own, which never |                        |
|     |                                          |          | fills (specification, 6.4).          |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| L1  | A truncated frame, or one flagged on its | High     | The frame poisons the collective,    | +test=errors           |
|     | last beat, has already combined and sent |          | outputs under way end with the error |                        |
|     | its first beats, which FP sum, min and   |          | mark, and the communicator stops     |                        |
|     | max cannot undo.                         |          | with an error event (interface,      |                        |
|     |                                          |          | 3.6).                                |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| L2  | Back-to-back sequential scans with three | High     | Sequence number in the header, a     | +test=ordering, make   |
|     | ranks. Rank 0 sends the second scan's    |          | second parity of entries, drop       | model                  |
|     | step-0 frame with the same header        |          | outside the window, and the software |                        |
|     | fields, which rank 1 drops and hangs on, |          | rule on collective n+2               |                        |
|     | or combines into the first scan.         |          | (specification, 2.9).                |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| L3  | After a core reset in mid-frame the      | High     | Active vector in flops cleared by    | +test=resets           |
|     | context still shows the communicator     |          | the reset, step state cleared by     |                        |
|     | configured and the accumulators half     |          | activation, clock-gate enables that  |                        |
|     | updated, and gate simulation starts from |          | include the reset (specification,    |                        |
|     | random memory.                           |          | 2.3 and 8.3).                        |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| L4  | With the core reset copied into the      | High     | The slave uses fabric_rst_n          | +test=resets,          |
|     | fabric side, the slave sat at reset      |          | directly, a core reset turns every   | +test=registers        |
|     | values and answered writes with OKAY,    |          | transfer into ERROR, and the         |                        |
|     | and after a fabric reset an extra        |          | crossing's reset value means not     |                        |
|     | synchronizer missed the first transfers. |          | done (specification, 8.2 and 8.3).   |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| L5  | The bridge's read-modify-write and the   | Medium   | One writer, the read-modify-write    | +test=registers,       |
|     | packet path's step write-back overwrite  |          | slot. The entry is written a cycle   | +test=ordering, make   |
|     | each other, and back-to-back 1-beat      |          | after its decision, and the frame    | model                  |
|     | frames read stale step state.            |          | start that entered PC in the         |                        |
|     |                                          |          | decision cycle takes the write-back  |                        |
|     |                                          |          | register (specification, 6.4).       |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| B1  | At 230 x 153 um the logic band above the | High     | 46% is taken over the core outside   | trial placement        |
|     | macro row starts at 62% and ends at 72   |          | macros, halos and channels, and the  |                        |
|     | to 83% after scan, the tree and repair,  |          | lane band's placed density is        |                        |
|     | with about 800 wires crossing it.        |          | checked (specification, 9.1).        |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| B2  | Eleven macros with six pin channels need | Medium   | Rank maps stacked in one column,     | floorplan check        |
|     | more width than the first outline, and a |          | channels sized from the outline with |                        |
|     | 4-lane build narrows it further.         |          | a 4 um floor (8.1 um at the 4-lane   |                        |
|     |                                          |          | outline), stream pins on M4 and M6   |                        |
|     |                                          |          | (specification, 9.1 to 9.3).         |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R1  | Communicator 0 holds nodes 0 to 7 and    | High     | A map base in each context entry,    | +test=doubling, two    |
|     | communicator 1 holds nodes 4 to 7 as its |          | partner q at map_base + q modulo 512 | communicators whose    |
|     | ranks 0 to 3. A map addressed by rank    |          | (specification, 2.2).                | equal ranks are        |
|     | alone sends rank 1 of communicator 1 to  |          |                                      | different nodes        |
|     | node 1, which drops the frame, and node  |          |                                      |                        |
|     | 5 waits.                                 |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R2  | A network frame arrives while a host     | High     | The grant is held from a frame's     | +test=ordering, a      |
|     | frame is half issued. Per-beat priority  |          | header to its last beat for every    | network frame in each  |
|     | puts it between the host frame's beats   |          | source, and the weights of the later | beat of a host frame   |
|     | in the transmit FIFO, which corrupts     |          | round-robin count frames             |                        |
|     | both packets, and can combine a beat     |          | (specification, 6.2 and 13).         |                        |
|     | before the contribution is stored.       |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R3  | The AHB slave samples fabric_rst_n       | Medium   | The SDC times fabric_rst_n against   | trial placement,       |
|     | directly, but the port had no timing     |          | fabric_clk with 1.0 ns input delay   | +test=resets           |
|     | budget. A release can reach near flops   |          | for setup and hold. The              |                        |
|     | before an edge and far flops after it,   |          | specification's limits list no entry |                        |
|     | so the first access is lost or hangs     |          | for this port and cannot be changed  |                        |
|     | while zero-delay simulation stays clean. |          | here, so the constraint stands in    |                        |
|     |                                          |          | the SDC (specification, 8.3).        |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R4  | ECO B relies on wait-tracking state that | Medium   | WAIT_STATUS reads the longest        | +test=registers, where |
|     | nothing in the base reads, so synthesis  |          | waiting communicator and its age in  | the next oldest takes  |
|     | removes it, and rebuilding start ticks   |          | the base (specification, 13).        | over, and trial        |
|     | for 64 communicators takes 384 flops,    |          |                                      | placement, where the   |
|     | above the ECO's 300 instances.           |          |                                      | flops must be in the   |
|     |                                          |          |                                      | netlist                |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R5  | With tx_tready low a context access      | High     | The core side finishes a cut access  | +test=resets, fabric   |
|     | waits in the header pipeline. A fabric   |          | without answering it and only then   | reset with the header  |
|     | reset clears the crossing but not the    |          | serves a new request (specification, | pipeline stalled       |
|     | access, and its late completion answers  |          | 8.2).                                |                        |
|     | the next transfer, to another entry.     |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| R6  | A core reset cuts a transmit frame after | Medium   | Settled in the interface             | +test=resets, core     |
|     | four of ten payload beats. A transmit    |          | specification: the frame is cut, and | reset in mid-frame     |
|     | pipeline that was not reset takes the    |          | the transmit and DMA neighbors       |                        |
|     | next header as payload beat 5 of the old |          | discard a partial frame when         |                        |
|     | frame.                                   |          | core_rst_n is asserted (interface,   |                        |
|     |                                          |          | 6).                                  |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| K1  | A collective is poisoned and restarted.  | Medium   | None in the engine, which keeps no   | No test: a known       |
|     | A frame of the aborted collective that   |          | generation number. Software must     | weakness, listed in    |
|     | is still in flight after the new         |          | quiesce the senders before it        | the README             |
|     | activation carries sequence 0 or 1 and   |          | activates again (integration notes,  |                        |
|     | is taken by the restarted collective.    |          | 2.2).                                |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| M1  | Mutant 20 holds ph_needs_read at 1 after | Medium   | Every beat of a lone frame is        | +test=operations, lone |
|     | reset, so a payload beat in PH also      |          | checked to the cycle, and lone       | frames with gaps of 0  |
|     | waits a cycle for a context write-back.  |          | frames with gaps between their beats | to 3 cycles between    |
|     | A lone network frame whose first payload |          | were added. The ready cycles under   | beats                  |
|     | beat comes one cycle behind its header,  |          | over-rate input are free, and the    |                        |
|     | or a host frame two cycles behind, sends |          | specification says so                |                        |
|     | that beat a cycle late, and the input    |          | (specification, 6.1).                |                        |
|     | ready falls in other cycles. The bench   |          |                                      |                        |
|     | checked timed frames only against the    |          |                                      |                        |
|     | 14-cycle limit.                          |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+
| M2  | Mutant 16 drops the reset term of the    | Low      | None in the engine. tdata is not     | No test: the value is  |
|     | floating-point EX1 clock gate of lane 2. |          | defined while tvalid is low, nor     | not defined            |
|     | After a core reset that cuts a           |          | after a core reset until the first   |                        |
|     | floating-point sum, words 2 and 6 of     |          | beat, and the interface now says so  |                        |
|     | tdata on both outputs differ while       |          | (interface, 2 and 6).                |                        |
|     | tvalid is low, until the first beat.     |          |                                      |                        |
+-----+------------------------------------------+----------+--------------------------------------+------------------------+

2. Checked and found sound
==========================

The first review also worked these through and found no fault: recursive
doubling results for 5 and 8 ranks, one combine per received beat, integer
forwarding at distances 1 to 4, the integer forward loop (about 750 ps at SS),
the SRAM read stage (about 440 ps), the port budgets with at least 350 ps to
spare, the latency, about 51,000 to 60,000 synthesized cells against the
ceiling of 100,000, insertion delay near 300 ps, and static IR drop of 1.5 to
1.7% with mesh straps about 1.6 um wide every 10 um. These figures are
estimates, and those that involve the SRAMs rest on their typical-only model.
They are the figures of the reviewed plan at 8 lanes. The specification gives
those of the built design at 4 and 8 lanes.

3. Review of the four-lane change
=================================

The change to four lanes, two-cycle payload beats, 10-entry output FIFOs and
the extra register after the core reset synchronizer was reviewed in the same
way, from the requirements and the specification alone. The table gives each
fault found, its severity, what was done and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1
     - The goal scales the array rate by 8 / LANES, but a header slot takes
       one cycle at 4 lanes. With 1-beat frames a busy array scored 307.2 Gb/s,
       so the goal passed at 71% occupancy.
     - Medium
     - The testbench counts a header slot as LANES / 8 of a beat, so the
       normalized figure is the array's occupancy at any lane count.
     - +test=workload
   * - F2
     - Each of the four lanes reads its word from all eight macros, and the
       trial global route of the 4-lane netlist had 229 gcell edges over
       capacity against 17 at 8 lanes.
     - Medium
     - The 4-lane design is routed before the outline is frozen; see the
       runs table for the overflow and DRC count of the first route.
     - First route
   * - F3
     - The integer forward loop had 17.4 ps of slack at placement, less than
       a 5% derate on a 1 ns path if the placed figure did not include it.
     - Medium
     - The placed timing includes the 5% derates of the SDC. The margin after
       the clock tree and routing is judged by the sign-off run.
     - Sign-off slack
   * - F4
     - The plan chose 4 lanes as the count nearest the 50,000-cell estimate,
       although 8 lanes route with less overflow and carry the port rate.
     - Medium
     - None. The trial synthesis rule for the lane count picks the count
       nearest the estimate within the accepted 4 to 8 (49,743 cells at 4,
       63,471 at 8). 8 lanes stay a parameter value, tested by the unit
       benches and the top-level testbench.
     - Trial synthesis
   * - F5
     - The measured array and payload rates together need 1.0007 cycles per
       cycle at 4 lanes.
     - Low
     - None. Both rates count beats at the input ports over the same window,
       which includes a few beats of pipeline fill.
     - +test=workload
   * - F6
     - At 8 lanes, back-to-back 1-beat frames may meet the context
       write-back of the frame before and take three cycles, not two.
     - Low
     - Open. The rate tables assume two cycles; the testbench does not
       measure 1-beat frames at 8 lanes.
     - None yet
   * - F7
     - The interface says tready drops only above 115.2 Gb/s of payload, but
       1-beat frames saturate the 4-lane array at 76.8 Gb/s.
     - Low
     - The interface states the rule in cycles per frame (LEN + 1 at 8
       lanes, 2 LEN + 1 at 4).
     - Interface, section 2
   * - F8
     - tvalid clears at the first edge of the internal reset, one cycle after
       tready falls, and tlast and tuser of the output stages by the second.
     - Low
     - None. The testbench checks the outputs from the fourth cycle of the
       pin, as the interface gives.
     - +test=resets
   * - F9
     - A repeater stage between the crossbar and an edge FIFO would lengthen
       the credit loop beyond 10 entries at 8 lanes.
     - Low
     - None. No repeater stage is placed in the credit loop; any would go
       after the FIFOs.
     - Placed timing
   * - F10
     - Rounding height and width separately gives an outline of 1.498:1.
     - Low
     - The outline is fixed at 242.19 x 161.46 um: the height gives the core
       582 rows and the width is 1.5 times the height.
     - Floorplan check

4. Findings of the base closure
===============================

Two findings came from the sign-off of the frozen base and the limits that
followed it. The table gives each with its case and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - P1
     - Shift tester timing taken with every input forced at the clock pin
       (0 ns) made each stream input path outlast the tree's insertion delay
       of about 280 ps at SS. The flow padded the inputs with 6,547 SLVT delay
       cells, which the functional budget paid for at SS: 3.7 ps of setup was
       left on the host inputs and 0.3 ps of shift hold.
     - High
     - The tester forces inputs 0.5 to 3 ns after the edge (specification,
       section 12), the shift SDC's input minimum is 500 ps and the padding
       stage is gone. Host input setup at SS is +82.4 ps and shift hold at FF
       +391.5 ps or more on every stream input.
     - Run 16
   * - P2
     - The limits gave fabric_rst_n no budget, so the functional SDC bounded
       it with path delays (1.5 ns, 0) and a crossing entry, which a chip
       could not budget against.
     - Medium
     - fabric_rst_n has the AHB-Lite input budget (0 to 1.0 ns from the
       fabric_clk pin), timed by input delays, and the crossing entry is
       gone. The first-cycle-after-release test stays.
     - Run 16, +test=resets

5. Review of revisions A and B
==============================

Before the RTL patches, sections 13.2 and 13.3 of the specification, the
interface and the register map were reviewed in the same way, from the
requirements alone, with concrete cases through both changes. The
specification was changed for every finding. The table gives each finding,
its severity, the fix and the test or run that covers it. The revision runs
(+test=arbitration, +test=late) belong to the patched testbench of their
revision.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1
     - The count was said to move when the array takes a header, two or more
       cycles after the pick that follows it, so with short frames the order
       came out 4:2 or 5:3, not 3:1.
     - High
     - A frame starts when the arbiter passes its header on, and a pick in
       that cycle already counts the start, so one-beat frames are counted
       too (specification, 13.2).
     - +test=arbitration, both sources saturated
   * - E2
     - Eligibility, the parked grant and the hold flag at a parked grant
       were not defined, so a network frame on a parked grant at count 3
       went ahead of the table.
     - Medium
     - Eligibility is the input's valid with the hold flag clear; a frame on
       a parked grant starts at once and is counted; a parked grant starts
       nothing under the hold flag; the waiting bounds count from the first
       pick at which the frame is eligible.
     - +test=arbitration, arrival sweeps from counts 0 to 3
   * - E3
     - Section 6.2 said revision A lets frames go ahead of queued work, and
       section 13.2 kept internal work above them.
     - Medium
     - Section 6.2 now says revision A keeps internal work above network and
       host.
     - Specification, 6.2
   * - E4
     - The interrupt level read as an OR of status and enable, which would
       raise irq on an enable alone.
     - Medium
     - The level is set when, for any bit, both the status and the enable bit
       are set.
     - +test=late, irq with bit 3 enabled and not
   * - E5
     - The flag follows the tracker's output, which finds any change but the
       oldest and runner-up within a 64-cycle scan, so a short wait above the
       limit can be missed.
     - Medium
     - Revision B compares every wait that a decision ends (W2).
     - +test=late, runner-up case and section B0C
   * - E6
     - A step that stays late (a failed rank, age saturated at 255) keeps the
       flag set against every clear, so irq could not be acknowledged.
     - Medium
     - Software acknowledges by clearing IRQ_ENABLE bit 3 (specification,
       13.3, and interface, section 5).
     - +test=late, saturated age
   * - E7
     - The age belongs to the communicator, so a segment that stalls while
       another one progresses is not seen as waiting.
     - Medium
     - Each segment has a wait of its own in the base (W1).
     - +test=late section B0B
   * - E8
     - A tick in the start cycle could count or not, a whole tick period of
       difference at a limit of 0.
     - Low
     - The first tick after the start cycle makes the age 1, as the base
       tracker already does.
     - +test=late, limit of 0
   * - E9
     - Whether revision B contains revision A was not stated, so its
       testbench could not know the arbitration order.
     - Medium
     - Both revisions are built on the base alone (specification, 13.1).
     - Revision B runs the base's ordering run
   * - E10
     - Section 13 left out that placement and clock tree stay frozen and that
       each change is a script on the routed base, proved equivalent and
       signed off with the base targets.
     - Low
     - Section 13.1 states it.
     - Sign-off of each revision

6. Findings of release 1.0
==========================

Release 1.0 was reviewed in the same way once it had been signed off, with
the measurements of run 20 on its base layout. Release 1.1 answers each
finding or says why it stays open. The table gives each finding, its
severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - The base carried 9,940 hold buffers among 69,741 cells. 6,603 of
       them padded scan links between two leaf clock nets, because the
       chains were stitched by location before the tree existed and half
       of the links between leaves met a later capture clock.
     - Medium
     - The clock tree stage stitches each chain again by leaf, whole leaves
       to a chain, from later to earlier leaves in bands of 5 ps, with the
       scan pins, clock domains and synchronizer pairs kept.
     - Runs 20 and 21, sign-off of release 1.1
   * - R2
     - Hold margins were round figures, and the repair padded ends that met
       them narrowly, so most short paths kept about 10 ps. The flow's own
       extraction reads macro inputs up to 8.5 ps more kindly than the
       sign-off extraction, which that padding hid.
     - Medium
     - Margins by endpoint class from the measured gaps, given to the repair
       as extra hold uncertainty in the layout session, with the repair
       aimed just under zero so that it pads nothing beyond them.
     - Runs 20 and 21
   * - R3
     - The flow still timed the scan inputs against an input minimum of 0,
       which the shift constraints had given up for the tester's 500 ps, so
       the eight chain heads were padded by about 130 ps each.
     - Low
     - The layout session uses the shift constraints' 500 ps.
     - Run 21
   * - R4
     - Once hold no longer padded them, setup repair removed the buffers of
       three scan inputs, and the sign-off command's port buffer check
       failed on the first layout of release 1.1.
     - Medium
     - The scan input buffers are marked do-not-touch when they are
       inserted.
     - Run 21, sign-off electrical check
   * - R5
     - On the 1.1 base, revision B's script stopped in routing with a pin
       that no access point could reach. A gate of the patched netlist had
       taken the name of a base gate that the update removed, so the script
       took it for a base cell and locked it where the update had put it,
       off the rows and over other cells.
     - Medium
     - The script counts a cell as new when its name or its master is new,
       so such a gate is legalized with the others.
     - Run 22
   * - R6
     - The mutants check drew no mutant in the new logic of either revision.
     - Medium
     - Other draws were run until the new logic had been drawn: seeds 1 to
       7 on revision A and 1 to 18 on revision B. Revision A drew four
       mutants in its pick and count logic (a network pick stuck on, a frame
       start stuck off, the count increment stuck off, the saturation test
       inverted), revision B four on changed lines (a ``LATE_LIMIT`` write
       that never loads, its address decode inverted, bit 3 of the enable
       write stuck low, and the failed-collective term of the changed
       interrupt line). The bench caught all eight, so neither bench patch
       changed. No draw reached the compare of the age with the limit or
       bit 3 of the status and level, which rest on +test=late alone.
     - Mutants check of revision A, seeds 3, 6 and 7; of revision B, seeds
       6, 10, 13 and 18
   * - R9
     - At most seeds other than the release draw the mutants check misses
       its threshold in both revisions (20 of 25 runs, for example 23 of 30
       at seed 7), on survivors in base logic that both share, such as the
       write-buffer insert position of ``psum_bank``, lane clock-gate
       enables and the runner-up of ``wait_tracker``.
     - Medium
     - None in release 1.1. The survivors lie in the frozen base and its
       locked bench, which this release does not change. The README lists
       it.
     - Mutants check of revision A, seeds 1 to 7, and of revision B, seeds
       1 to 18
   * - R7
     - The timing models were compared with the layout's timing once, by
       hand, on the run 15 layout, so no released model was compared.
     - Low
     - ``make handoff`` runs the comparison on every revision's layout
       (integration notes, section 8.3).
     - Run 23, ``make handoff-compare``
   * - R8
     - The sign-off excerpts printed the build folder's absolute path.
     - Low
     - Excerpts give paths from the repository's root.
     - ``runs/*_excerpt.txt``
   * - R10
     - On the 1.1 base, revision B's hand-off timing reports, which read the
       flow's own SPEF, give -7.9 ps of setup at SS on two endpoints of the
       register read path (``response_rdata[3]`` and ``[4]``), where the
       sign-off extraction gives +19.1 ps.
     - Medium
     - None in release 1.1. The ECO script places the new gates without
       sizing the path around them. The README and the integration notes
       state it.
     - Run 23, ``make handoff-eco_b``

7. Findings of release 1.1
==========================

Release 1.1 was taken as an integrator takes the hand-off, and its bench was
drawn at other seeds. Release 1.2 answers each finding below or says why it
stays open. The table gives each finding, its severity, the fix and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R11
     - Revision B timed with the handed-off SPEF fails setup at SS by
       7.9 ps on ``u_register_file.response_rdata[3]`` and ``[4]``, where
       sign-off reads +19.1 ps. The hand-off SPEF was the layout tool's own
       extraction, not the parasitics that were signed off.
     - High
     - The final stage writes the hand-off SPEF with the sign-off extraction
       of the final DEF (``flow/extract.tcl``), equal to sign-off's own, and
       checks that every loaded net is annotated. ``make handoff`` fails on
       a negative slack or a difference over 5 ps from the revision's
       sign-off run in any mode and corner.
     - Runs 24, 26, 28; ``make handoff``
   * - R12
     - The layout tool's extraction reads 8% more capacitance than the
       sign-off extraction on the same wires. Setup reads worse in the flow,
       single short paths either way by up to 16 ps, and hold repair needed
       7 to 11 ps of margin to cover the gap.
     - Medium
     - The routed stages time on the sign-off extraction of their DEF. The
       earlier stages repair to the median gap of their estimates, and the
       last repair, on extracted wires, keeps 2 ps.
     - Runs 24, 26
   * - R13
     - Macro inputs take 842 hold buffers on the 1.1 base against 466 in
       release 1.0, put in at the clock tree stage's 11 ps macro margin.
     - Low
     - The margin is 6 ps, the median gap of the placement estimate at
       macro inputs. The count is 656, still above release 1.0's, because
       the placement estimate reads those inputs 12.8 ps too kindly at the
       median on the 1.2 base.
     - Run 26, ``make measure``
   * - R14
     - Revision B's script places its gates without sizing the register
       read path that the change lengthens, which kept +19.1 ps of setup on
       the 1.1 base against the base's goal of +30 ps.
     - Medium
     - The ECO stage times the routed change on a new sign-off extraction
       and repairs any path under 35 ps by sizing and buffers, counted in
       the revision's figures. On the 1.1 base it took that path from +17.9
       to +35.6 ps by one cell. On the 1.2 base the path keeps +46.9 ps and
       nothing is repaired.
     - Run 27
   * - R15
     - The chains by leaf of release 1.1 tripled the flop-to-flop link
       distance (22.2 to 66.5 mm).
     - Low
     - Within a latency band each chain goes to the nearest leaf: 57.3 mm.
       The rest follows from visiting whole leaves in bands of latency,
       which is what keeps links between leaves free of hold buffers.
     - Runs 26, ``make measure``
   * - R16
     - The hand-off timing reports read the SDC before the SPEF, so the
       SDC picked the stream ports' reference registers on bare wires, and
       the revisions' FF figures read up to 5.5 ps off sign-off's.
     - Low
     - The hand-off sessions and the final stage read the SPEF first, as
       sign-off does. All figures of run 26 then agree within 0.1 ps.
     - Run 26, ``make handoff``
   * - R17
     - At most seeds other than the release draw the mutants check misses
       its bar, on survivors in base logic such as the write-buffer insert
       position of ``psum_bank``, lane clock-gate enables and the runner-up
       of ``wait_tracker`` (169 survivors over seeds 1 to 20).
     - Medium
     - Open in part. The testbench gained eleven checks that catch 21 of
       them, among them the runner-up, and arguments A1 to A8 cover 44 that
       no input sequence at 4 lanes shows, the clock-gate enables and the
       write-buffer insert position among them. Twenty more sections then
       catch 42 of the 104 left, and arguments A9 to A31 cover 42. Of the
       last 20, seven further sections and two checks of this RTL's own
       cycles and idle values, which the interface leaves free, catch 16,
       and A32 to A34 cover three. Bit 29
       of ``DROP_COUNT`` is caught by a unit testbench that presets the
       counters, which the mutants check does not run. Seeds 3 and 12 still
       miss the bar over all modules, on argued survivors.
     - Runs 25, 29 and 31, the mutants check at each seed
   * - R18
     - Section 6.2 of the specification stated that the work queue's hold
       flag never acts. In the cycle after the last queued item leaves while
       frame starts sit in PH and PC, it holds a waiting host frame for one
       cycle (8 times in the two backpressure runs).
     - Low
     - The specification now describes that case. The queue bound does not
       rest on the flag, and the design is unchanged. The two mutants of the
       flag's compare show only as that frame starting a cycle earlier, and
       section 2EC of the operations run now checks that cycle.
     - Runs 29 and 31
   * - R19
     - Revision B's draw at seed 106 left a survivor on the revision's own
       logic. A write decode of ``LATE_LIMIT`` with one address bit stuck
       also answers ``ACTIVE_HI``, and no run read the limit after such a
       write.
     - Low
     - The revision's late run now writes every word one address bit away
       from ``LATE_LIMIT`` and reads the limit back (section B0A), which
       catches it. The design is unchanged.
     - Run 31, ``+test=late``
   * - R20
     - Sixteen survivors showed only in values or cycles that the interface
       leaves free, such as tdata while tvalid is low and the number of
       AHB wait states, and one only after 2^29 drops.
     - Low
     - The testbench checks what this RTL holds there, as checks of the
       implementation that a legal change of its structure would have to
       derive again. A unit testbench presets the counters by force.
     - Run 31, ``make unit``

8. Findings of the 1 GHz grade and of release 1.2
=================================================

The plan's section on the 1 GHz grade was reviewed before the grade's first
run, with the release 1.2 records, and release 1.2 was taken as an
integrator takes it. G1 to G5 come from that review, G6 and G7 from the
grade's own runs, and R21 and R22 from release 1.2. The table gives each
finding, its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - G1
     - The plan gave every stream port 467/517 ps inside the block at
       1.0 ns, but the host streams keep 1,000 - 600 - 33 = 367 ps each way.
       On the 1.2 layout the host inputs and ``host_out_tready`` were
       expected near -29 and -45 ps at 1.0 ns.
     - High
     - Budgets stated per interface (specification, section 14.2). The
       1.2 layout timed at 1.0 ns gave +19.2 ps on the host inputs and
       -52.7 ps on ``host_out_tready``. The grade's own layout keeps +48.1
       and +48.1 ps there after its repair, so no planned tree or moved
       register was needed.
     - Runs 33, 34 and 35, port groups
   * - G2
     - Synthesis at a 10% shorter period could grow the cell area past the
       184 um2 that starting utilization allows in the fixed outline.
     - Medium
     - The grade's synthesis grew by 2 um2 (8,471 against 8,469 um2), and
       starting utilization stays 46.0% in the base's outline.
     - Run 33, the utilization check
   * - G3
     - At 1.0 ns the core reset needs 9 core cycles at the pin, not 8,
       for the synchronized reset to cover three fabric edges.
     - Medium
     - Specification, section 14.3. The grade's testbench patch resets
       the core for 9 cycles wherever the testbench and its vectors use the
       minimum, and the four-state check runs the grade with 9.
     - Grade's ``+test=resets``, run 35
   * - G4
     - The design description and both SDCs held 1.111 ns, which would cap
       the grade's throughput figure at 230,423 Mb/s and leave its
       crossing and reset bounds at the base's period.
     - Medium
     - The grade has its own design description at 1.0 ns. The
       constraints take the core period from one variable, and the
       grade's differ from the base's in that value alone.
     - Grade's bench figures (256,140 Mb/s), run 35
   * - G5
     - At 1.0 and 2.5 ns the clocks' edges meet at two phases only, so
       crossing and reset tests see two alignments.
     - Low
     - The grade's testbench patch gives the fabric clock 2.506 ns and a
       start that moves with the seed. The resets runs reach 17 and 19 of
       20 phases at core reset release and 20 of 20 at fabric reset
       release and at the handshake's edges.
     - Grade's ``+test=resets``, run 35
   * - G6
     - The clock tree stage stopped on the grade's first layout with a
       chain cut short: design repair had put a buffer on one scan link,
       and the walk of the chains ended there.
     - Medium
     - The walk goes on through buffers to the next scan input. The base's
       layout is unchanged by it.
     - Runs 34 and 35
   * - G7
     - With the fabric phase swept, resets section 80B fails at 4 of 40
       seeds at both periods. A rank-map write cut by a core reset five
       fabric cycles after its address phase is performed at some phases,
       where the vectors expect it dropped. The interface leaves that
       outcome open, so the check is at fault, not the design.
     - Low
     - Section 80B takes the outcome from the write's response. After
       ERROR the entry must read all old or all new, after OKAY new, and a
       write still waiting when the fabric side must have seen the reset
       must get ERROR (specification, section 14.5). S081 of run 29, which
       performs such a write, is legal under this rule and is no longer
       caught.
     - Resets runs at 40 seeds, both periods, and the planted fault of a
       cut write that keeps only the entry's low word
   * - R21
     - Runs 29 and 31 made the testbench check values and cycles that the
       interface leaves free, so an integrator or a later RTL change cannot
       tell such a failure from an interface violation.
     - Medium
     - The interface now states the latency bound, a held output stopping
       issue and the fall of ``irq`` after a core reset. The other checks
       are listed in the specification's section 15 as implementation
       checks, with the testbench section that makes each.
     - Specification, section 15
   * - R22
     - The measurement targets' usage comments named build folders of one
       machine.
     - Low
     - The examples use paths relative to the checkout.
     - ``flow/measure.mk``

9. Findings of the spare-cell plan
==================================

The plan's section on spare cells was reviewed before release 1.4, with the
release 1.2 and 1.3 records, the revisions' records and the ECO and clock
tree scripts. S1 to S5 come from that review and S6 to S9 from the
release's own runs. The table gives each finding, its severity, the fix and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - About 40 clusters placed after global placement change every later
       stage of the signed-off base (tree, chains, hold repair, routing),
       about three times the 300 instances that an ECO may add or move.
       The revisions' frozen tables would then start from the new base
       without saying so.
     - High
     - Release 1.4 is a new base stepping, as releases 1.1 and 1.2 were,
       signed off in full with every base target. The revisions are ECOs on
       it within the 300 instances, and releases 1.3 and earlier are built
       from their own commits (specification, section 16).
     - Run 37, the base's sign-off and its comparison with run 36
   * - S2
     - The ECO stage stops when a base flop is missing from the patched
       netlist, and the spare flops are always missing from it. Past that
       check, the netlist update keeps only the patched netlist's cells, so
       it would delete every spare gate, tie and flop, break revision B's
       kept clock tree and leave the next stepping without spares.
     - High
     - The spares, matched by name, are carried from the base's netlist
       and scan chains into every patched netlist and through the update.
       The ECO summary gives the spare count before and after the change.
     - Run 40, revision B on the spare base, its spare count equal to the
       base's less those it uses
   * - S3
     - A spare clock gate ahead of the spare flops adds about 40 to 50 ps
       at SS. A cluster on a late leaf (270.2 ps insertion and 51.6 ps skew
       on the base) would put its flops near 315 ps, about 97 ps of skew
       against 80 ps, and launch revision A's count flops late into the
       grant cone.
     - Medium
     - The spare flops are plain sinks of the core tree, created before it
       is built and left free for the tree builder. The spare clock gate
       stays off the clock with its inputs tied low.
     - Run 37, the own clock tree check over every register, spare flops
       included
   * - S4
     - The grant cone's 150 ps is a 900 MHz figure (264.2 ps on the base).
       At 1.0 ns the cone reads about 153 ps before any change, and RVT
       spares on longer wires spend part of that, with no threshold swap
       possible in a metal-only change.
     - Medium
     - The grade's record gives its grant cone slack and whether revision
       A's change would close on the grade's spares, without building it.
     - Run 38, the grade's path report and the fit analysis
   * - S5
     - The plan took gated spare flops to cost no clock power, but the
       clock pin of ICGx1 (2.06 fF) outweighs four flop clock pins
       (1.79 fF), and about 40 clusters would draw about 50 uW before
       internal power and leakage, against 0.06 mW of room on release
       1.1's power goal.
     - Low
     - The claim is withdrawn, and the spare clock gate stays off the
       clock. The spares' cost in cells, area, leakage and clock power is
       reported, and a release 1.1 goal that they exceed stays listed with
       that cause (specification, section 16.4).
     - Run 37, the base's power and leakage against run 36
   * - S6
     - The dont_touch mark that keeps spares from repair does not keep
       them in place. On the first build with spares, the legalization of
       the clock tree and routing stages moved 65 spares by up to 1.3 um
       and turned 9 of them, which the own spare cell check caught.
     - Low
     - Every spare is held in place (FIRM) once detailed placement ends,
       so the later stages place their buffers around them.
     - Run 37, the spare cell check
   * - S7
     - A single assignment of revision A's cone to the spares, by wire
       length to the cone's fixed pins, is a poor guide to timing. Three
       such assignments kept 110.6, 142.9 and 155.7 ps in the grant cone
       once routed, against the base's 150 ps.
     - Medium
     - The stage makes 13 assignments over a range of criticality weights,
       routes each in a trial that is taken back with its wires and keeps
       the one whose grant cone keeps the most slack (181.9 ps). The
       ranking does not look at the design's other paths, and one
       candidate cut the design's setup slack to 9.6 ps.
     - Run 39
   * - S8
     - The project's own equivalence proof ended without an answer on
       revision A, whose new registers sit in spare flops under the
       spares' names.
     - Low
     - The proof renames each spare flop to the register that it holds,
       from the stage's register map. The sign-off command's equivalence
       pairs them without the map.
     - Run 39
   * - S9
     - The base with spares draws 82.98 mW on the workload, 0.38 mW over
       release 1.1's goal. The spares' own cells take 0.08 mW, and the tree
       grew by 98 buffers for their 90 sinks (0.27 mW) and hold repair by
       653 buffers (0.14 mW), 347 of them at macro inputs.
     - Low
     - None in this release. The goal stays listed with the spares' cost
       as its cause (``signoff/pending``).
     - Run 37

10. Findings of the per-segment waits
=====================================

Revision B's late flag missed two kinds of late steps. W1 and W2 are those
failures. The plan that mends them gives each segment a wait of its own in
the base and lets revision B compare every wait that a decision ends. It was
reviewed before the RTL change with the requirements and the plan alone, and
W3 to W9 come from that review. W10 to W12 come from the layout runs of the
change (run 42). W13 is a later failure of the same flag. W14 to W18 come
from the review of its mend, and W19 from the revision's layout runs
(run 44).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - W1
     - TICK_DIVIDER 63, LATE_LIMIT 2, a two-segment communicator of 512
       ranks: segment 1 combines steps 0 to 8 one a tick while segment 0's
       step-0 frame is withheld. The age belonged to the communicator and
       restarted at every combine of segment 1, so LATE stayed clear after
       segment 0 had waited 9 ticks. This was E7.
     - High
     - Each segment keeps its own start stamp, waiting flag and saturation
       flag in the base (specification, 13), and ``WAIT_STATUS`` shows the
       oldest waiting segment.
     - +test=late section B0B, +test=registers section 719
   * - W2
     - TICK_DIVIDER 0, a one-segment wait 16 to 48 cycles over the limit
       that ended before the tracker's scan reached the communicator left
       LATE clear, depending on the scan's phase. This was E5.
     - High
     - Revision B points the scan's read at the decided communicator in
       the cycle that takes the change and compares the age of every wait
       that the decision ends (specification, 13.3).
     - +test=late section B0C, 288 waits at every scan phase
   * - W3
     - The per-segment state takes about 2,100 more flops and a four times
       wider scan read in the base, which the frozen base and its outline
       were not sized for, and revision A's metal-only change rests on the
       base's spares.
     - High
     - The base is laid out again on the same outline and its cell count
       and utilization are measured there. Revision A's change is made
       again on the new base's spares by its own stage.
     - The base, revision A and grade runs of this change
   * - W4
     - A poisoned frame was to end its waits through the change path, so a
       run of poisoned one-beat frames could change the tracker every cycle
       and hold revision B's scan still.
     - Medium
     - A failure points the scan's read at its communicator without a
       change. It pauses the scan for one cycle unless it falls in the
       cycle of its own header's pause, and a frame that fails with a pause
       of its own takes at least three cycles (8 lanes) or four (4 lanes),
       so no scan of revision B takes more than 192 or 128 cycles
       (specification, 13.3). A poison and a decision cannot fall in one
       cycle, since both come from the PC register's one beat.
     - Specification, 13.3
   * - W5
     - A frame of the next collective stored early or parked was read as
       starting a wait, so its host replay after the completion could end a
       wait of 9 ticks that no step had waited, and set LATE.
     - Medium
     - A frame of the next collective starts no wait, and the completion
       starts the waits of its segments (interface, 4.3).
     - Model self-test of a parked frame of the next collective
   * - W6
     - A stop of a communicator in the cycle of a decision that starts one
       of its waits left a waiter that nothing ends, shown for good and
       setting LATE after every clear.
     - Medium
     - The tracker drops a change of a communicator that is not active
       when the change reaches it, a stop clears the waiting flags at
       once, and a stopped communicator leaves the kept pair at once.
     - Interface, 4.3
   * - W7
     - The cycle that starts a wait was not pinned, so a tick in the cycle
       after a decision could count toward both the old and the new step.
     - Low
     - The start is the cycle in which the tracker takes the change, and
       each tick counts toward exactly one step (specification, 13.3).
     - +test=late sections B0C (a tick every cycle) and B0D (ticks slower
       than the clock), waits at the limit and one tick over
   * - W8
     - A read in the cycle of a change sees the old stamps and could bring
       an ended wait back into the kept pair.
     - Low
     - A segment changed between its read and the visit is left out of
       that visit, and revision B's pointed read feeds only the compare.
     - Interface, 4.3
   * - W9
     - Revision B's instance budget was not worked out, and the low-density
       space was beside the register file, far from the tracker.
     - Low
     - A low-density square is kept beside the wait tracker too, and the
       ECO stage starts each new cell in the square of its own unit.
     - The revision B run of this change
   * - W10
     - Revision B's compare of the ended ages sat behind the scan's age
       arithmetic and missed setup by 367 ps once placed, and its repair
       took the revision to 505 instances. A threshold taken from the
       count's next value came over the tick's long path from the register
       file and missed by 1.1 ns.
     - High
     - The compare takes a threshold registered from the present count,
       less the limit and one, and whether that cycle ticked, against each
       sampled stamp, so it starts from registers alone (specification,
       13.3).
     - +test=late sections B0B, B0C and B0D; run 42
   * - W11
     - The ECO stage started every new cell in the square of the first
       cell's unit, so a chain of inverters that the netlist update put
       between units started 50 um from the tracker that it serves.
     - Medium
     - Each new cell of a unit starts in that unit's square, and the cells
       between units start among their placed neighbours.
     - Run 42
   * - W12
     - With scan_en free in shift, its pairs across the two clocks fell
       under the one-period crossing bound, which the input window alone
       exceeds. A false path left them without a bound, and a bound of a
       whole shift period governed no path. The core reset's first
       synchronizer stage takes the pin as data in capture, a crossing
       that had no entry in shift.
     - Medium
     - Every path from scan_en keeps a bound of half a shift period from
       the tester's edge, named from the port, since the sign-off audit
       found no path for a bound named through it and the timer crashed on
       one. The reset's crossing has an entry for shift of its own.
     - Run 42
   * - W13
     - Revision B, TICK_DIVIDER 0, LATE_LIMIT 11: a wait of a one-segment
       communicator ended by an ACTIVE write that stopped it 22 cycles over
       the limit, or by a failure of its second segment's host frame 30
       cycles over, left LATE clear whenever the scan had not shown the
       wait before it ended (6 to 15 of 40 stops and 11 to 17 of 40
       failures). Failures and stops ended waits through the cleared active
       bit, which nothing compared with the limit.
     - High
     - A failure points the scan's read at its communicator in the cycle
       after the poisoning beat leaves PC and compares its waits. Every scan
       read compares the waits that it finds, and an ACTIVE write takes
       effect only once the scan has read its half. A wait that passes the
       limit in the last 31 scan reads before the write's effect is still
       not compared (W19).
     - +test=late sections B0E and B0F
   * - W14
     - The plan said a failure is found when its beat is issued, which the
       pipeline table gives as AR, two cycles after PC, so its pause and the
       age of its waits could not be fixed from the documents.
     - High
     - The failure is taken from PC: the bit clears at the end of the
       cycle in which the poisoning beat leaves PC, and the tracker takes
       the end in the next cycle (specification, 13.3).
     - +test=late section B10, failures at the limit and one tick over
   * - W15
     - At 4 lanes a failing one-beat frame with a cycle between its header
       and its payload takes four cycles with two pauses, so a scan can take
       128 cycles, not the 107 that the plan gave.
     - Medium
     - The bound is 128 cycles at 4 lanes and 192 at 8 lanes, and the
       stamps' margin holds for 192 (specification, 13.3).
     - Specification, 13.3
   * - W16
     - A fabric reset during a held ACTIVE write would let the bus side
       take the next transfer while the write still read the request's
       data, so the write could take effect with another transfer's data.
     - High
     - The write's half and data are held in core-domain registers from its
       arrival, so a fabric reset leaves the write performed whole or, if
       the core answer is cut, performed without an answer, as for any
       access (interface, 5).
     - +test=late section B11, four fabric resets that cut a held write
   * - W17
     - An ACTIVE write of revision B is held until the wait tracker's scan
       has read its half (interface, 4.5), so a collective that fails in that
       time and whose bit the write gives as 1 is activated again by the
       write, where in the base revision the window is the write's own
       cycle.
     - Medium
     - None in revision B, since a per-bit merge of the failure would not
       fit its instances. The interface states the outcome (interface, 5),
       and software that reads ACTIVE before it writes it has the same race
       in every revision.
     - Interface, 5
   * - W18
     - The ACTIVE write's latency was given from an event that no port
       shows, and the plan gave no instance count for the change.
     - Low
     - The latency is stated as the time that ``ahb_hreadyout`` stays low
       beyond other writes, and the revision's record gives the instance
       count of each variant built.
     - +test=late section B11, answers against the bound; run 44
   * - W19
     - A wait of a communicator that an ACTIVE write stops, which passes the
       limit after the scan has read its communicator and before the write
       takes effect, is ended without a compare.
     - Medium
     - None within revision B. A stop at each communicator's own read
       needs a clear of one active bit per cycle, which took the revision
       to 412 and 452 instances when built, against the 300 that
       requirement 10 allows (run 44). The window is at most 31 scan reads.
     - Listed open (``signoff/pending``)
