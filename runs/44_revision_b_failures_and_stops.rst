Revision B: waits that a failure or a stop ends
===============================================

Revision B's late flag compared a wait with ``LATE_LIMIT`` only while the
tracker's output showed it or when a decision ended it. A failed collective
and a software stop end every wait of the communicator through its cleared
active bit, which clears the segments' waiting flags in the next cycle
without a change, so a wait that had passed the limit less than one scan
before such an end was never compared. This run mends that within the
revision's 300 instances, on the unchanged release 1.5 base.

1. The failing cases
--------------------

Late sections B0E and B0F were written from the specification before the
RTL changed. B0E runs the two inputs of the fault at eight scan phases
each: a one-segment communicator of rank 3 of 4 at ``TICK_DIVIDER`` 0 and
``LATE_LIMIT`` 11 whose step-0 wait is ended by an ``ACTIVE`` write 33
cycles after its host frame, and a two-segment one whose second host frame
fails at cycle 41. B0F sweeps limits of 8 to 24 with ends 20 to 40 cycles
over the limit, 48 stops and 64 failures. B10 adds failures at the limit
and one tick over at slow ticks, and stops on both sides of the window that
section 3 leaves. On the revision B of release 1.5 the late run gives 260
errors. The bench counted the misses of each kind:

.. code-block:: text

   ERROR  371706550 cycle 334569: read of 0008 gave 00000000, expected 00000008 under mask ffffffff
   ERROR  373106550 cycle 335829: read of 0008 gave 00000002, expected 0000000a under mask ffffffff
   B0E    failure                                        LATE set      8 reads    3 misses
   B0E    stop, above the limit at arrival               LATE set      8 reads    3 misses
   B0F    failure                                        LATE set     64 reads   21 misses
   B0F    stop, above the limit at arrival               LATE set     17 reads   17 misses
   B0F    stop, passes the limit before its read         LATE set     31 reads   31 misses
   B10    failure                                        LATE set     87 reads   39 misses

2. Variants built
-----------------

Each variant was patched into revision B, synthesized, put through the ECO
stage on the routed release 1.5 base and counted there, with 8 threads.
The stage's setup figure is on the layout tool's extraction, before and
after its repair.

The table lists the variants in the order they were built.

========================================  ==========  ============  =============  ==========
Variant                                   New cells   Setup before  Setup after    Repair
========================================  ==========  ============  =============  ==========
Release 1.5 revision B (run 43)           212         -             +25.4 ps       none
Stop at each read, clear through poison   426         -243.9 ps     +36.2 ps       363 buffers
Same, select taken from PC's registers    452         -571.9 ps     -151.2 ps      not closed
Stop at each read, per-bit write mask     412         -184.0 ps     +40.1 ps       745 cells
Failures only                             234         -110.1 ps     +34.5 ps       24 sizes
Failures, scan-read compare, held write   263         -101.4 ps     +38.3 ps       21 threshold swaps
========================================  ==========  ============  =============  ==========

A stop that ends a communicator's waits exactly when its scan read finds
them needs that communicator's active bit to clear in that cycle, and so
64 new terms on the active vector. Through the poisoning clear's decoder,
synthesis rebuilt the decoder and the two active lookups of the header
pipeline (151 cells between the units and 109 in the schedule unit), and
the failure's late select put 244 ps on ``pc_active``. Taking the select
from PC's registers made the netlist larger, not the path shorter. A
per-bit write mask from the tracker's visit decode rebuilt the 64 bits'
update logic. Each is far above the 88 instances that the revision had
left.

The built variant takes failures through the scan's read, as a decision's
end is taken, makes every scan read compare the waiting segments that it
finds, and holds an ``ACTIVE`` write until the scan has read every
communicator of its half. Its 263 new cells are 56 in the register file,
133 in the wait tracker and 74 between the units. The routed change missed
setup by 101.4 ps on ``ended_late``, from the active lookup of the sampled
communicator, and 21 threshold swaps closed it:

.. code-block:: text

   eco: 263 new cells
   eco: 189 new cells start in a spare square, 74 beside their neighbours
   eco: setup worst -101.4 on the routed change
   eco: setup worst 38.3 after the repair
   cells added 369 removed 1349 resized 4 moved 0

The 106 further cells added are fillers.

3. What stays open
------------------

A wait of a stopped communicator that passes the limit after the scan has
read its communicator during the write, and before the write takes effect,
is ended without a compare. The window is at most 31 scan reads, 47 cycles
at 4 lanes. It is listed as ``eco_b_stop_window`` in ``signoff/pending``
(design review, W19). The write is held up to 146 core cycles, so a
collective that fails meanwhile is activated again by a write that gives
its bit as 1 (W17).

With the built variant every item of revision B's bench passes, 16 of 16,
and the late run takes 486,843 cycles. The sustained workload takes 17,213
cycles against 16,367 before, since each ``ACTIVE`` write of its set-up is
held, so the record of run 46 replaces run 43's. No coverage, mutant or
gate-level run was made on the other variants.
