Survivors of the draws at seeds 21 to 30
========================================

The mutants check was drawn on the base at seeds 21 to 30 with the
testbench of commit 217b606, 6 threads a draw and about 7.5 minutes each.
Seeds 24, 27 and 29 missed the bar over all modules with 24 of 30, and 84
mutants survived, 34 of them in the wait tracker. Most of the wait
tracker's survivors change one communicator's or one segment's flags,
stamp or write port, which the testbench had reached only for the few
communicators that its sections used. The new sections therefore take
every segment of every communicator through each rule of ``WAIT_STATUS``
(interface, section 4.3), and three more cover the integer compare's adder
tree in every lane and the static part of a context entry.

Of the 84 survivors, 34 are now caught, 26 have a written argument and 24
stay open. The RTL, the limits and the draws are unchanged.

.. code-block:: text

   seed  all    control  bars        seed  all    control  bars
   21    29/30  15/20    pass        26    26/30  16/20    pass
   22    26/30  16/20    pass        27    24/30  17/20    fail
   23    27/30  15/20    pass        28    29/30  15/20    pass
   24    24/30  14/20    fail        29    24/30  16/20    fail
   25    28/30  14/20    pass        30    27/30  14/20    pass

1. Testbench changes
--------------------

Only the vector generator and the vectors changed. Every new section follows
the last section of its run with a generator of its own, the vectors of the
earlier sections are unchanged, and the testbench keeps 11 runs. The
revision and grade patches apply without change, and their benches pass.

The table lists the new sections with the survivors that each one fails on
(seed/number).

==========  ======  ===============================================================  ======================================
Run         Marker  Check                                                            Catches
==========  ======  ===============================================================  ======================================
ordering    409     Every segment of every communicator waits alone in its           21/96, 22/28, 22/103, 23/2, 23/29,
                    communicator, in two waves of four communicators per batch of    23/92, 23/104, 24/95, 24/98, 24/101,
                    eight. The first wave shows age 0 after its start, which must    24/107, 25/28, 25/102, 25/103,
                    clear a saturation flag left set by an earlier wait, and 255     26/107, 26/110, 28/97, 28/101,
                    after more than 512 ticks. The second wave starts 360 ticks      28/108, 29/98, 30/101, 30/103,
                    later on the same segment numbers. A third wave starts a         30/107, 30/111
                    second segment of each first-wave communicator on those
                    numbers, and the second wave must keep its 200 ticks. With
                    ticks held, the communicators are stopped in the order
                    shown, first wave then second, each in number order
ordering    40A     For each ordered pair of segments of one communicator, the       26/29
                    one that waits 100 ticks longer gives the age
ordering    40B     The oldest waiter restarts with a combine while ticks are        26/94
                    held, and the runner-up, 50 ticks old, is shown
ordering    40C     The runner-up, the lower number, restarts with a combine         23/97
                    while ticks are held, and three reads from 0 to 5 cycles
                    after the release, at four phases of the fabric clock, pass
                    every cycle around the restart. The older waiter stays shown
hazards     30C     A segment with its saturation flag set starts again in the       21/108, 29/4 (also 22/28, 22/103,
                    cycle in which the scan reads its communicator, and its wait     23/104, 24/98, 30/111)
                    shows age 0
operations  2ED     Integer minimum of word pairs that differ in one bit, or in      22/6, 24/29, 27/3, 28/32
                    two bits that order them opposite ways. Each pair fills one
                    beat in both operand orders, so every lane and every group
                    of the compare's adder tree decides one pair
registers   71E     All 96 static bits of a context entry read back as written,      29/26
                    on four patterns
==========  ======  ===============================================================  ======================================

The simulated time of the four changed runs is given below in core cycles.

=============  ========  ========
Run            Before    After
=============  ========  ========
operations     47,438    55,631
hazards        25,919    62,978
ordering       15,703    153,419
registers      223,266   223,912
=============  ========  ========

2. Failing lines
----------------

Each catch was seen on the draw's own mutated design, with the draw's
compiled testbench running the committed vectors. The testbench source is
the one that testbench was built from. A rebuild of the seed 24 testbench,
which follows the draw's build command with the new files, gave the same
five lines. Each survivor's first failing line is given below.

.. code-block:: text

   21  96   ordering    cycle 46142: read of 0030 gave 801200ff, expected 801400ff under mask 803f00ff
   21  108  hazards     cycle 53678: read of 0030 gave 802f00ff, expected 802f0000 under mask 803f00ff
   22  6    operations  cycle 47652: host_out: beat 2 word 2 is c2ab7e6f, expected c2ab7e6e, kind 3 comm 6 seq 0 src 1 step 0 seg 0 len 16 dst 0 err 0
   22  28   hazards     cycle 55982: read of 0030 gave 803100ff, expected 80310000 under mask 803f00ff
   22  103  hazards     cycle 37456: read of 0030 gave 801100ff, expected 80110000 under mask 803f00ff
   23  2    ordering    cycle 34128: read of 0030 gave 800800e6, expected 800f00ff under mask 803f00ff
   23  29   ordering    cycle 17429: read of 0030 gave 8005008b, expected 80040000 under mask 803f00ff
   23  92   ordering    cycle 19875: read of 0030 gave 800600ff, expected 800500ff under mask 803f00ff
   23  97   ordering    cycle 138122: read of 0030 gave 80360000, expected 80370000 under mask 803f0000
   23  104  hazards     cycle 60598: read of 0030 gave 803900ff, expected 80390000 under mask 803f00ff
   24  29   operations  cycle 47652: host_out: beat 1 word 1 is c2ab7e6f, expected c2ab7e6e, kind 3 comm 6 seq 0 src 1 step 0 seg 0 len 16 dst 0 err 0
   24  95   ordering    cycle 54488: read of 0030 gave 801400e6, expected 801300ff under mask 803f00ff
   24  98   hazards     cycle 62522: read of 0030 gave 803e00ff, expected 803e0000 under mask 803f00ff
   24  101  ordering    cycle 43804: read of 0030 gave 800f0075, expected 800f00c8 to 800f00fe
   24  107  ordering    cycle 21583: read of 0030 gave 800000e6, expected 800700ff under mask 803f00ff
   25  28   ordering    cycle 102087: read of 0030 gave 803000ff, expected 80340000 under mask 803f00ff
   25  102  ordering    cycle 65469: read of 0030 gave 801800e8, expected 801f00ff under mask 803f00ff
   25  103  ordering    cycle 31538: read of 0030 gave 800f00ff, expected 800c0000 under mask 803f00ff
   26  29   ordering    cycle 132945: read of 0030 gave 80160000, expected 80160064 to 801600fe
   26  94   ordering    cycle 135193: read of 0030 gave 80340000, expected 80350032 to 8035008b
   26  107  ordering    cycle 120883: read of 0030 gave 803d0000, expected 803c0000 under mask 803f00ff
   26  110  ordering    cycle 37114: read of 0030 gave 800e00ff, expected 800d00ff under mask 803f00ff
   27  3    operations  cycle 48378: host_out: beat 16 word 3 is ef08163c, expected ef08123c, kind 3 comm 6 seq 6 src 1 step 0 seg 0 len 16 dst 0 err 0
   28  32   operations  cycle 50435: host_out: beat 9 word 0 is 1bbcb8a0, expected 1bb9b8a0, kind 3 comm 6 seq 23 src 1 step 0 seg 0 len 16 dst 0 err 0
   28  97   ordering    cycle 93545: read of 0030 gave 802e00ff, expected 802d00ff under mask 803f00ff
   28  101  ordering    cycle 78014: read of 0030 gave 802000e8, expected 802700ff under mask 803f00ff
   28  108  ordering    cycle 76664: read of 0030 gave 802300e6, expected 802200c8 to 802200fe
   29  4    hazards     cycle 38993: read of 0030 gave 801500ff, expected 80150000 under mask 803f00ff
   29  26   registers   cycle 223428: read of 0068 gave ffffff7f, expected ffffffff under mask ffffffff
   29  98   ordering    cycle 73858: read of 0030 gave 802600ff, expected 80240000 under mask 803f00ff
   30  101  ordering    cycle 95046: read of 0030 gave 802900ff, expected 802800ff under mask 803f00ff
   30  103  ordering    cycle 79578: read of 0030 gave 802000e6, expected 802700ff under mask 803f00ff
   30  107  ordering    cycle 65253: read of 0030 gave 801d00ff, expected 801c00ff under mask 803f00ff
   30  111  hazards     cycle 28606: read of 0030 gave 80020062, expected 80020000 under mask 803f00ff

3. Survivors argued
-------------------

Each argument holds at 4 lanes and rests on reading the RTL. A1, A2, A9, A12
and A14 to A17 are the arguments of runs 25 and 29, and A24 is A8 of run 25
for the whole reset value.

* 22/96 and 25/106, the reset of a saturation flag removed. A start writes
  the flag to 0 in the cycle in which it sets the waiting flag. The flag
  reaches the kept pair only through a candidate, which needs the waiting
  flag, so its value before the first start is never seen.
* 27/101, the stop branch also writes the saturation flag. That segment's
  waiting flag is cleared in the same cycle, so the flag is not read before
  a start writes it to 0 again.
* 30/96, the reset of a waiting flag removed. The active vector is cleared
  by the same reset, and the inactive branch clears every waiting flag in
  the first cycle after it. The candidates and the touches are masked by the
  same active bits until then.
* 22/99, 23/95, 24/91, 28/99, 29/101 and 30/109, enables of the array's
  clock gates: A1.
* 27/10, the reset load of write-buffer entry 0 missing: A1, with A2 for an
  entry that is never used.
* 24/24 and 27/27, the context macro enabled in every cycle: A9.
* 24/21, the crossbar's valid term: A17.
* 24/0 and 29/5, port 0's select of a buffered entry: A15, since port 0
  never meets a buffered entry.
* 27/31, the float term of the distance-2 wait: A14.
* 22/9, 23/0, 25/92 and 29/99, write-buffer entry 0, the insert position and
  a drain during a read: A2. 26/13, a write-back that enters an empty
  buffer: A2 and A12. 29/9, write-back data written into the row read in
  bank 3: A16.
* 26/28, bit 16 of a work-queue entry's reset value: A24.
* 24/4, bank 4's buffer valid reset to entry 0. Entry 0 drains into the
  macro in the first cycle after the reset, before any slot can issue. Every
  partial-sum entry that a slot reads (own, park or accumulator) has been
  written by its collective first, and the macros are not trusted after a
  reset (specification, section 2.3).
* 27/1, exponent bit 2 stuck at 0 in the alignment limit of lane 0's BF16
  high adder. It changes the shift only for exponent differences of 12 to
  15, which then pass unlimited instead of as 11. A shift of 11 or more
  already moves all 11 bits of the shifter and of its dropped-bit mask, so
  the sum is the same.

4. Survivors left open
----------------------

The survivors below have neither a test nor an argument.

* 21/104, the tie-break of the runner-up compare inverted. The netlist does
  not show which of the eight calls of the compare carries it. Three cannot
  decide on a tie: the default arm, which needs both kept waiters on one
  communicator, and the hit arms for the count after a tick, where the other
  waiter's age is at least 1. The no-hit arms are tested by 409 and
  registers 71D. A version of 40C that restarted either waiter at equal
  ages did not catch it, and it was not kept because of the bench time.
* 24/9, a queued item of communicator 61 that is never cancelled. Hazards
  30B's sequence with communicator 61 as the stopped one catches it on the
  draw (``tx: header 3 cycles after the previous frame's, expected 4, kind 1
  comm 61``). A section that repeats 30B for every communicator, 256 rounds
  of about 400 cycles, was not added. It would bring seed 24 to 26 of 30.
* 29/16, a cancel flag cleared by any push. 30B does not catch it, and it
  was not traced.
* 27/0, port 1's read flag stuck for one bank. The extra reads break A2's
  premise that no unit is read in two consecutive cycles. Not traced.
* 25/5, the near-path underflow compare of lane 1's BF16 high adder. It
  differs only for near exponents 0 and 2, which need a BF16 cancellation
  to the bottom of the exponent range in lane 1. Not tested.
* 30/0, the far-path overflow compare of lane 3's FP32 adder. It differs only
  for a far exponent of 251, which an FP32 sum of that exponent in lane 3
  would show. Not tested.
* 28/90, ``MAP_DATA`` written on every access to it. A second read of
  ``MAP_DATA_LO`` may show it, since every rank-map section reads it once.
  Not tested.
* 25/105 (``TIMESTAMP`` bit 23) and 26/92 (``DROP_COUNT`` bit 25), long
  counters.
* 22/92, an ``ACTIVE`` write that meets a frame's activity lookup, the race
  that run 25 left open.
* Not analysed: 21/7 (the EX1 tag), 21/91 (PC's first flag), 21/112 and 22/3
  (the command communicator of a rank-map command), 23/103 and 29/1 (output
  FIFO credits), 24/105 and 25/98 (the ``CTX_DATA2`` reset term), 26/2 (the
  decision's reach), 27/92 (the bridge's accepting term), 27/103 (the reset
  of the slot valid), 29/107 (the host skid buffer's main load), 30/20 (the
  rank map's high select) and 30/29 (the fresh bit's clear).

5. Bench time and mutants
-------------------------

The base bench check's simulation time was 16.3 s before and 20.9 s after,
with 11 runs in both, measured alone on four cores.

The table gives the caught mutants of each draw run again on the new
testbench, over all modules and in control logic, against the bars of 26
and 14. The base's earlier figure is the CI run at commit 217b606.

=========  ==========  ===========  ==========  ===========  ===========
Draw       Before all  Before ctrl  After all   After ctrl   Bars after
=========  ==========  ===========  ==========  ===========  ===========
base       28/30       16/20        29/30       18/20        pass
24         24/30       14/20        25/30       18/20        fail (all)
27         24/30       17/20        25/30       17/20        fail (all)
29         24/30       16/20        26/30       17/20        pass
=========  ==========  ===========  ==========  ===========  ===========

The base's survivors are now all/16 (A1), control/90 (A1) and control/97 (an
insert position of the write buffer, A2). The other draws were not run
again. Simulating their survivors again on their mutated designs gives
29/30 and 17/20 at seed 21, 28/30 and 17/20 at 22, 29/30 and 18/20 at 23,
29/30 and 16/20 at 25, 27/30 and 19/20 at 26, 30/30 and 18/20 at 28, and
27/30 and 18/20 at 30.

6. Function checks of all four configurations
---------------------------------------------

With the testbench of commit cb79a64, which holds the reset checks of run
49 and the sections of this run, the sign-off command's design, bench,
gate-level simulation, coverage and mutants checks were run again on all
four configurations, on the netlists of run 47 (``--only
design,bench,gatesim,coverage,mutants``, 7 threads each, two at a time).
Every check passed. The other checks were not run again, since the RTL,
the constraints and the flow are unchanged.

===============  ============  ============  ===============  ===========  ===========
Configuration    Bench runs    Gate-level    Lines, branches  Mutants,     Mutants,
                 together (s)  runs          (%)              all          control
===============  ============  ============  ===============  ===========  ===========
Base             26.3          pass, 781 s   99.13, 98.70     29/30        18/20
Revision A       24.5          pass, 791 s   99.14, 98.71     29/30        18/20
Revision B       43.0          pass, 1003 s  99.15, 98.72     29/30        18/20
Grade            23.2          pass, 744 s   99.13, 98.70     29/30        18/20
===============  ============  ============  ===============  ===========  ===========

.. code-block:: text

   scan_engine_eco_b
   PASS  bench        16 of 16 items passed, 96 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 1136 s
   SIGNOFF PARTIAL scan_engine_eco_b (not signed off): 5 passed; not run: lock, size, equiv, ...

The survivors of the default draw are the same in all four: all/16 and
control/90 (clock-gate enables of the lanes, A1) and control/97 (the write
buffer's insert position, A2).

``.ci/run`` passed at commit b85f875 with eight cores and an empty home
folder in 915 s: 378 s in the function checks, 29 s in the unit
testbenches, 101 s in placement, 41 s in the equivalence proof, 359 s in
the early sign-off and 7 s in the floorplan check.

7. Not checked
--------------

* Revision B's bench passes, but its runs take 41.6 s together in the bench
  check (44.6 s under load), against 36.1 s before, above the 40 s that the
  sign-off command asks of a bench, since the gate-level and mutant runs
  repeat it. The new sections add 239,000 cycles there, against 155,000 on
  the base, because revision B holds each ``ACTIVE`` write until the scan
  has read its half (interface, section 4.5).
* Section 409 leaves 40 cycles after each stop. It relies on the read and
  the next write taking at least 30 more, so that the 67 cycles that the
  interface allows for a new runner-up have passed. A faster bus would make
  the original design fail there.
* Section 30C places its start in the scan's read cycle from the scan order
  and the touch offset, as registers 71D does, and section 40C relies on
  the bus's read timing to sample a one-cycle change. A legal change of
  either timing leaves these sections passing without testing what they
  target. In revision B, whose scan pauses, 30C does not reach its cycle.
* The read timing around a restart and the offset of 30C were found with a
  probe copy of the testbench, which is not kept. Every expected value comes
  from the interface and the reference model.
* The arguments rest on reading the RTL.
