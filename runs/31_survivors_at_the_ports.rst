Open survivors tested at the ports
==================================

Run 29 left 20 of the 169 mutants that survived the draws at seeds 1 to 20
open. Sixteen of them change a port only where the interface leaves a value
or a cycle free, such as tdata while tvalid is low, the number of AHB wait
states or the cycle at which ``WAIT_STATUS`` follows a change. The mutants
check counts an output in every cycle, valid or not, so this run tests what
this RTL holds at its ports in those cycles. Every survivor was simulated
again on its own, on the mutated design of the draw that drew it, with every
run of the final testbench (commit 6d20921). The RTL, the draw and the
limits are unchanged.

Of the 20, 16 are now caught by the testbench, one by a new unit testbench
and three have a written argument. Over the 169 survivors of seeds 1 to 20,
80 are caught and 89 are argued, and none is left without a test or an
argument. The unit testbench is not run by the mutants check, so the draw
at seed 13 still counts its mutant as a survivor.

1. Testbench changes
--------------------

The new checks are tighter than the interface. Each one tests the value or
the cycle that this RTL gives, and the testbench works out the expected
value from the stimulus and from the structure of the design (synchronizer
depths, the registers on a path, the scan order of the wait tracker, the
load rule of an output stage). No value is copied from a simulation of the
design. A legal change of that structure makes the original design fail
these checks, and their expected values must then be derived again.

The changes were made against the testbench of run 29 (commit 14ff8d8). No
existing check was removed or loosened, every new section follows the last
section of its run with a generator of its own, and the vector files of
every run only gained lines. No run and no script operation was added, so
the testbench keeps 11 runs (12 with either revision's patch). Three script
operations gained a mode that the earlier vectors leave at zero: ``OP_READ``
and ``OP_WAIT`` can wait for a scan position of the wait tracker, and
``OP_CORE_RESET`` can arm the drain check and the receive pattern of the
resets sections. The receive data are driven with a new pattern in every
cycle of an armed reset, while ``rx_tvalid`` is low.

The table lists the new sections by run and marker, with the survivors that
each one catches.

============  ======  ================================================================  ===================
Run           Marker  Check                                                             Catches
============  ======  ================================================================  ===================
operations    2EC     A host frame that meets the work queue's hold flag                S079, S103, S104
                      (specification section 6.2) starts one cycle later than a lone
                      frame, and frames arriving one and two cycles later keep the
                      lone timing
hazards       30B     A queued resend whose communicator is stopped and started again   S100, S101, S102
                      is discarded and takes an empty header slot, so the next header
                      on tx leaves four cycles after the previous one, in four rounds
                      that put the old item in each queue entry
registers     71D     ``WAIT_STATUS`` read exactly one core edge after the visit that   S055, S090, S096
                      places a new oldest waiter, and one edge before it, in 16 rounds
                      of tied ages and both count parities
resets        808     tx held until its stage and all 10 FIFO entries are full, then    S003
                      released 0 to 8 cycles before a core reset. In the cycle in
                      which tvalid falls, tdata is the beat after the last one taken
resets        809     Core resets of 16 and 11 cycles with new receive data in every    S015, S017, S018
                      cycle. Both output stages then hold the data that the receive
                      register took at a fixed edge, with tlast and tuser 0
resets        80A     Core resets with ``irq`` high at nine alignments of the clocks    S051
resets        80B     A core reset at each of 14 offsets into a rank-map write, with    S081
                      the entry read back. Offsets 0 to 5 drop the write, and 6 to 13
                      keep it
============  ======  ================================================================  ===================

Two checks hold in every run:

* ``ahb_hrdata`` holds its value in every fabric cycle in which
  ``ahb_hreadyout`` and ``ahb_hresp`` are both low, because the bridge loads
  its read data only at the edge that ends a transfer (S001);
* at every core reset, ``irq`` is low three fabric edges after the core
  logic resets, which is the fourth core edge after ``core_rst_n`` falls
  (S051).

The simulated time of each run is given below, from the bench check of
the final testbench and of run 29's (the record run of run 30).

=========================  ===========  ===========
Run                        Run 29       This run
=========================  ===========  ===========
workload                   18 us        18 us
operations                 52 us        53 us
doubling                   70 us        70 us
hazards                    27 us        29 us
ordering                   17 us        17 us
errors                     44 us        44 us
backpressure, seed 1       36 us        36 us
backpressure, seed 7       36 us        36 us
resets, seed 1             28 us        44 us
resets, seed 3             28 us        44 us
registers                  236 us       242 us
CPU time, all runs         4.4 s        5.1 s
=========================  ===========  ===========

The bench check passes on the base and on both revisions' patched sources,
both revisions' testbench patches apply unchanged. Every run passes in the
four-state simulator on the base, and the changed runs (operations,
hazards, both resets runs and registers) and each revision's own run pass
in it on both revisions' patched sources.

2. Outcome of each survivor
---------------------------

The table gives each survivor of run 29's section 5 with its class there
(U value left undefined, T timing left free, L long counter, N no sequence
found) and its outcome now. Each testbench kill was seen on the draw's own mutated
design, and the original design passes every run on the same build.

=====  ===============================================================  =====  ============================
Id     Mutant                                                           Was    Now
=====  ===============================================================  =====  ============================
S001   ``ahb_hreadyout`` low in the DONE state                          T      caught, every run
S003   tx FIFO entry 3 clocked on the inverted clock                    U      caught, resets 808
S011   header parser's map access flag stuck at 0                       T      argued, A32
S014   arbiter's word 6 grant cleared at reset                          U      argued, A33
S015   arbiter's word 6 reset grant, delayed reset stuck at 1           U      caught, resets 809
S017   host FIFO group 2 not empty at reset                             U      caught, resets 809
S018   tx FIFO group 7 not empty at reset                               U      caught, resets 809
S051   interrupt level loses its reset                                  T      caught, resets 80A
S052   bit 29 of ``DROP_COUNT`` stuck at 0                              L      caught, counters unit test
S055   carry term of the wait tracker's best age                        T      caught, registers 71D
S069   PC valid loses its reset                                         U      argued, A34
S079   PH's reserved term, configuration source test inverted           T      caught, operations 2EC
S081   send unit's map write ignores the beat's valid                   T      caught, resets 80B
S090   wait tracker's held visit flag stuck at 0                        T      caught, registers 71D
S096   wait tracker's age equality, bit 1 stuck at 0                    T      caught, registers 71D
S100   work queue's cancel flag of entry 2 lost at the head             N      caught, hazards 30B
S101   work queue's head cancel flag stuck at 0                         N      caught, hazards 30B
S102   work queue's cancel flag push term inverted                      N      caught, hazards 30B
S103   work queue's committed count, bit 0 stuck at 0                   T      caught, operations 2EC
S104   work queue's full flag stuck at 0                                T      caught, operations 2EC
=====  ===============================================================  =====  ============================

S079 and S011 were classed T in run 29 without a showing sequence. S079
acts in the hold flag's case of specification section 6.2, the case of S103
and S104, and section 2EC catches it. S011 changes no port, as A32 shows.

S052 shows at the ports only after 2^29 frames have been dropped, about
537 million core cycles, against the testbench's budget of about 5 million,
and the top-level testbench cannot preset a counter. The unit testbench of
the register file's counters (``tests/unit/counters_tb.sv``, ``make unit``,
part of ``make ci``) presets ``DROP_COUNT`` and ``POISON_COUNT`` by force to
one below each power of two, and to the top, and checks through the read
port that one event carries into the next bit and that the top holds. With
the survivor's change made by hand in a copy of the register file, it fails
at bits 29 to 31:

.. code-block:: text

   ERROR counter 001c read 00000000 (valid 1, error 0), expected 20000000
   ERROR counter 001c read dfffffff (valid 1, error 0), expected ffffffff
   unit: counters failed, log in build/unit/counters.log

The mutants check runs only the top-level testbench, so this kill is not
counted by the draws. The counter's lower bits are also checked at the
ports, by section 516 of the errors run, which carries ``DROP_COUNT`` to
0x2008.

3. Arguments
------------

Each argument below holds for every input sequence at 4 lanes. They are
reasoned from the RTL. A probe beside the testbench counted the cycles that
A32 rests on, in the registers run at 14 clock periods from 1.0 to 2.0 ns,
and the reset cases of A33 and A34 were swept over reset lengths of 8 to 25
cycles with traffic in flight, with no port changed. The probes are not
part of the project and support the arguments without proving them.

A32, the context read of a rank-map command (S011). The mutant makes a map
command in PH read context entry 0, and hold in PH for one cycle ``w`` when a
context write-back uses the macro. The extra read changes only the macro
output, which the command's own decision ignores. The hold needs a header
that writes back to commit in ``w - 1``, just as the command was taken. A
context write cannot be in the pipeline with a map command, since only one
configuration command is outstanding. A network or host frame that writes
back can be followed by the command only if its payload is one beat, and
that payload's slot holds AR in ``w + 1`` because every payload slot is split
at 4 lanes. An internal item that writes back holds every header behind it
until its expansion ends, and the expansion's last slot is split too. So the
original command cannot commit in ``w + 1`` either. In ``w`` the arbiter holds
its idle configuration grant and takes nothing, and in ``w + 1`` PH takes its
next beat in both designs, so the command commits and its AHB transfer ends
in the same cycle in both. At 8 lanes a one-beat payload slot leaves AR in
one cycle, and the argument does not hold there.

A33, the reset grant of word 6 (S014). The original resets the arbiter's
grant for word 6 to the network, the mutant to no source. Word 6 of the
arbiter's beat therefore differs from the second internal reset cycle to
the first cycle after the reset, where the grant is loaded again. No beat is
taken in that cycle, since every source valid is a register that the reset
cleared. In reset the word passes PH, PC and the slot register, whose data
load in every reset cycle. The parser reads it only for a reserved-bit
check that reaches a register at a take, and the operand select reads
words 4 to 7 only in phase 1. The phase register is cleared at the first
reset edge and set only by the issue of a valid split slot, and a valid slot
is always loaded, every word, from a beat taken after the reset. Word 6 of a
beat selected in or just after a reset never reaches a lane, the context,
the rank map, a register or a port.

A34, the reset of PC's valid (S069). In the mutant ``pc_valid`` may load PH's
valid at the first reset edge instead of clearing, and it is clear from the
second edge on, so it differs in the second reset cycle only. Every register
with a reset takes its reset value in both designs then, and the decision has
no input from ``pc_valid``. The only register without a reset that can load
a different value is the slot register, which takes a payload slot with
``last`` set in both designs, so only its error mark can differ. The mark
moves down the pipeline beside the slot and reaches the send unit in the
ninth reset cycle. There it reaches ``tuser`` only through the output stage's
input, which the reset masks, or through FIFO entries, which the reset
overwrites. With the shortest internal reset of 7 cycles (``core_rst_n`` low
for 8 cycles, specification section 8.4) that cycle is after the reset, with
nothing valid in the send unit. Like A31, the argument rests on that
minimum reset length.

4. Caught per seed
------------------

The table gives the caught mutants of each draw, over all modules and in
control logic, against the bars of 26 and 14, on the testbench of run 29
(the draws at commit 68770f6) and on this run's. For this run's column each
survivor of those draws was simulated again on its own with every run of
the final testbench. A mutant that was caught stays caught, because no check
was removed and the vectors of every earlier section are unchanged. The
release draw is taken by the record run of this testbench (run 32).

=======  ==========  ==========  =====  ==========  ==========  =====
Draw     68770f6     68770f6     Bars   6d20921     6d20921     Bars
         all         control            all         control
=======  ==========  ==========  =====  ==========  ==========  =====
1        27/30       18/20       pass   29/30       19/20       pass
2        30/30       15/20       pass   30/30       15/20       pass
3        25/30       18/20       fail   25/30       19/20       fail
4        27/30       19/20       pass   28/30       20/20       pass
5        26/30       19/20       pass   27/30       19/20       pass
6        29/30       19/20       pass   29/30       19/20       pass
7        28/30       20/20       pass   28/30       20/20       pass
8        27/30       17/20       pass   29/30       19/20       pass
9        29/30       19/20       pass   30/30       19/20       pass
10       25/30       18/20       fail   26/30       18/20       pass
11       28/30       19/20       pass   28/30       19/20       pass
12       24/30       16/20       fail   25/30       17/20       fail
13       26/30       16/20       pass   27/30       17/20       pass
14       26/30       18/20       pass   28/30       18/20       pass
15       27/30       17/20       pass   28/30       17/20       pass
16       26/30       19/20       pass   28/30       19/20       pass
17       28/30       14/20       pass   28/30       16/20       pass
18       28/30       19/20       pass   28/30       20/20       pass
19       27/30       17/20       pass   27/30       17/20       pass
20       26/30       19/20       pass   26/30       19/20       pass
=======  ==========  ==========  =====  ==========  ==========  =====

Eighteen of the twenty draws now meet both bars. Seeds 3 and 12 miss the
bar over all modules at 25 of 30. Every survivor of these two draws has
an argument, from run 25, run 29 or section 3 of this run, which the bar
does not count.

5. Revisions
------------

Revision B was drawn again at seeds 73 to 146 and 171 to 178, beside the
other work of this run, on the testbench of run 29 (commit 68770f6) with
the revision's patch of that commit. 57 of the 82 draws met both bars.
The mutants that fell on the revision's changed lines are listed below,
with seed 72's two, which run 29 left out of its list.

.. code-block:: text

   seed 72   rtl/register_file.sv:134: 'word == WORD_LATE_LIMIT' stuck at 1 (two draws)   caught, test=late
   seed 73   rtl/register_file.sv:159: done_error inverted in '~done_error'             caught, test=ordering
   seed 88   rtl/register_file.sv:134: write_late_limit stuck at 0                      caught, test=late
   seed 99   rtl/register_file.sv:134: 'word == WORD_LATE_LIMIT' inverted               caught, test=late
   seed 99   rtl/register_file.sv:176: write_irq_enable inverted                        caught, test=late
   seed 106  rtl/register_file.sv:134: word[3] stuck at 1 in 'word == WORD_LATE_LIMIT'  survived
   seed 106  rtl/register_file.sv:176: write_irq_enable inverted                        caught, test=errors
   seed 108  rtl/register_file.sv:134: 'word == WORD_LATE_LIMIT' stuck at 1             caught, test=late
   seed 111  rtl/register_file.sv:134: 'word == WORD_LATE_LIMIT' stuck at 1             caught, test=late
   seed 111  rtl/register_file.sv:182: write_late_limit stuck at 0                      caught, test=late
   seed 118  rtl/register_file.sv:176: write_irq_enable stuck at 0                      caught, test=errors
   seed 124  rtl/register_file.sv:176: write_irq_enable stuck at 0                      caught, test=errors
   seed 124  rtl/register_file.sv:182: write_late_limit stuck at 0                      caught, test=late
   seed 127  rtl/register_file.sv:163: late_limit held in reset                         caught, test=late
   seed 140  rtl/register_file.sv:176: request_wdata[2] inverted into irq_enable        caught, test=late
   seed 142  rtl/register_file.sv:176: write_irq_enable stuck at 1                      caught, test=errors
   seed 145  rtl/register_file.sv:134: 'word == WORD_LATE_LIMIT' stuck at 0             caught, test=late
   seed 171  rtl/register_file.sv:160: bit 0 of a constant inverted in irq_clear        caught, test=ordering
   seed 178  rtl/register_file.sv:134: 'word == WORD_LATE_LIMIT' stuck at 1             caught, test=late
   seed 178  rtl/register_file.sv:156: late_limit[0] inverted in the age compare        caught, test=late

The survivor at seed 106 makes a write to ``ACTIVE_HI`` (word 0x05, one
address bit away from ``LATE_LIMIT``'s 0x0D) write the limit too. The
testbench wrote ``ACTIVE_HI`` only while the limit was of no consequence.
Revision B's testbench patch now ends its late run with section B0A, which
sets the limit to 0x2A, writes every word one address bit away from it
(``ACTIVE_HI`` with the current vector, ``POISON_COUNT``, ``WAIT_STATUS``,
a context read word and two unmapped words) and reads the limit back after
each group. The mutant fails there on the draw's own mutated design, and
the original passes every run of the revision:

.. code-block:: text

   mutant 6: caught by +test=late: read of 0034 gave 00000000, expected 0000002a under mask ffffffff

The compare of the wait's age with ``LATE_LIMIT`` was drawn for the first
time at seed 178, as bit 0 of the limit inverted in the compare, and the
late run catches it. Bit 3 of the status and of the interrupt level was
still not drawn in any seed and rests on ``+test=late`` alone. The other survivors of these draws are base-logic
mutants. Of the 565 survivors of the 82 draws, counted once a draw, 39
match by their text a mutant that a base draw at seeds 1 to 20 drew, and
the other 526 were not answered one by one.

6. Not checked
--------------

* The new checks pin this RTL's own cycles and values. A legal change of the
  bridge, a synchronizer, the reset pipeline, the pipeline's stages, the
  scan or the output stages makes the original design fail them.
* Several kills rest on narrow windows. Section 808 keeps one cycle of
  margin on the release delay, and S003 is caught in its last round only.
  Section 2EC rests on a one-cycle arrival window found with a probe.
  Section 80B has one core cycle of margin on each side of the write.
  S051 is caught at 5 of the 9 alignments of section 80A, which move when
  the run's earlier timing moves. S055 and S096 are caught in 6 and 8 of the
  16 rounds of section 71D, S100 and S102 in one of the four rounds of
  section 30B.
* The reference model does not model the discard of a queued item. Section
  30B takes the old collective's resends and completion event out of the
  model's results by itself.
* The expected edges of section 71D assume that the simulator rounds the
  testbench's clock delays to the nearest picosecond, as both simulators in
  use do. Other values of ``period_ns`` were not run.
* The arguments A32 to A34 are reasoned from the RTL and not proved. A34
  assumes the minimum length of ``core_rst_n``.
* S052's kill was seen with the survivor's change made by hand in the RTL,
  not on the draw's own mutated design, which is flattened and cannot be
  unit-tested. The unit testbench presets the counters by force, which
  the top-level testbench's rules do not allow.
* Gate-level runs, coverage and the release draw ran on this testbench only
  in the record and release runs of run 32.
