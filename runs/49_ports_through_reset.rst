Output ports through a core reset
=================================

Interface section 6 fixes what ``tx`` and ``host_out`` show through a core
reset, but the top-level testbench checked ``tvalid`` only from about four
cycles after the pin and ``tlast``, ``tuser`` and ``tkeep`` not at all. This
run adds those checks to every core reset of every run, derived from the
interface text alone, and keeps the one case that the RTL misses as a
failing run outside sign-off. The RTL, the draw and the limits are
unchanged.

1. Checks
---------

Cycle N is the cycle that starts at the Nth core edge that samples the
pin's new level. The internal reset follows ``core_rst_n`` by three to four
cycles, so its second cycle is cycle 4 or 5 after the fall. The table lists
what the testbench now holds in each core reset.

===========================  ==================================================  ===================
Ports                        Must hold                                           Left open
===========================  ==================================================  ===================
``rx_tready``,               Low from cycle 4 after the fall through cycle 2     Cycle 3 after the
``host_in_tready``           after the rise                                      fall and the rise
Beat offered, not taken      Offered and unchanged through cycle 3 after the     Cycle 4
                             fall
``tvalid`` of both outputs   Low from cycle 5 after the fall through cycle 2     Cycle 4 after the
                             after the rise                                      fall
``tlast``, ``tuser``         0, and ``tkeep`` all ones, from cycle 5 after the   Cycle 4
                             fall until the first beat after the reset
===========================  ==================================================  ===================

A beat offered in cycle 3, not taken and gone in cycle 4 shows a
three-cycle internal reset, so cycle 4 is then its second cycle and the
last two rows apply from cycle 4. The interface gives no end for
``tlast`` and ``tuser`` at 0, which the testbench reads as the first beat
after the reset. RTL copies made for the purpose failed the new checks: one
that kept ``tlast`` set in reset failed all eleven runs (two before), one
that drove ``host_out_tkeep`` low failed all eleven (none before), and
those that cleared ``tvalid`` a cycle early or raised the input readies a
cycle late failed one run each (none before):

.. code-block:: text

   tx: tlast 1 tuser 0000000000000000 tkeep ffffffff in cycle 5 after core_rst_n fell, expected 0, 0 and all ones
   input tready 1 1 in cycle 3 after core_rst_n fell, before a beat cut in cycle 4

2. The miss
-----------

With ``+cut_stalled_outputs`` the resets run drops both sinks' ``tready``
at the first edge that sees ``core_rst_n`` low and holds it through cycle
5, so that an output stage that is moving fills both of its registers
before the reset cuts it (specification, section 6.5). The RTL then shows
the skid register's beat in cycle 4:

.. code-block:: text

   stalled outputs: 84 core resets, a beat held at the cut on tx at 12 and on host_out at 3
   ERROR  29857570 cycle 26874: tx: tlast 1 tuser 0000000000000000 tkeep ffffffff in cycle 4 after core_rst_n fell, expected 0, 0 and all ones
   ERROR  30308636 cycle 27280: tx: tlast 0 tuser d5e7002000013c6e tkeep ffffffff in cycle 4 after core_rst_n fell, expected 0, 0 and all ones

The output stage loads the skid beat into its port register at the first
edge of the internal reset, and the send unit clears ``tlast`` and
``tuser`` only at the stage's input, so a beat already in the skid
register reaches the port unmasked for one cycle. ``tvalid`` is low in
that cycle, so an AXI4-Stream sink ignores the beat, but the interface
promises 0. Masking the stage's output, or clearing the skid register in
reset, is a change of the frozen base RTL and waits for the next stepping.
The run stays in the testbench, outside the runs that sign-off makes, and
``make bench-misses`` runs it and fails on it (``signoff/pending``,
``reset_cut_outputs``).

3. Results
----------

The sign-off command's design, bench, coverage and mutants checks passed
on all four configurations before and after the change, with 3 threads on
a busy machine. The patches of both revisions and of the grade apply to
the new testbench without change.

=================  =================  ===============  ==============  ==============
Configuration      Bench CPU time     Lines,           Mutants, all    Mutants,
                   before, after (s)  branches         before, after   control
=================  =================  ===============  ==============  ==============
Base               15.5, 17.9         99.13%, 98.70%   28/30, 28/30    16/20, 16/20
Revision A         18.2, 17.9         99.14%, 98.71%   28/30, 28/30    16/20, 16/20
Revision B         36.1, 32.2         99.15%, 98.72%   28/30, 28/30    16/20, 16/20
Grade              13.0, 14.1         99.13%, 98.70%   28/30, 28/30    16/20, 16/20
=================  =================  ===============  ==============  ==============

The bench time varies by about 15% with the machine's load. No drawn
mutant lies in the output stage, so the survivors are the same.

4. Not checked
--------------

* A held beat is cut in cycle 4 in only two resets of the eleven runs, so
  the cycle-4 rules rest on those two.
* The stalled run shows the miss only where the skid beat is a header or a
  last beat, at 2 of the 12 resets that held a ``tx`` beat, and never on
  ``host_out`` at seed 1. It was run at seed 1 alone.
* The stall starts at the pin's fall, so the stage fills only where a
  stream is moving then. Whether the skid register is full is not seen at
  the ports and rests on the stage's depth.
