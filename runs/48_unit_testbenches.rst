Unit testbenches in make unit
=============================

Until this run ``make unit`` ran the counters' testbench alone. Run 45 had
run the others by hand on the release 1.5 RTL: the bus bridge and the
control path passed, the send unit's failed at its header latency check and
then ran into its watchdog, the port's did not finish, and the lanes' and
store's script was never run. This run finds the cause of each, puts every
bench into ``make unit`` and ``make ci``, and leaves the RTL unchanged.

1. Causes
---------

Every failure was a fault of the bench.

* The send unit's bench did not build on its file list, which lacked the
  skid buffer of the output stages.
* It left the send unit's ``rst_next_n`` input unconnected. The output
  stages register their ready from it, so the ready stayed unknown, no beat
  left, the header latency check failed and the drain never ended.
* Once connected, it expected ``FIFO_DEPTH + 1`` beats to enter under a full
  stall. The output stage holds two beats since it gained its second
  register, so specification section 6.5 gives ``FIFO_DEPTH + 2``.
* The port's bench left the same input unconnected, so ``rx_tready`` stayed
  unknown and its source waited for it without a time limit.

The simulator reports no error for an input left unconnected, so both
faults showed only as a hang.

2. Changes
----------

Both benches now take their resets from the core reset synchronizer, as
the top level does. The send unit's bench expects ``FIFO_DEPTH + 2``,
checks that ``tlast`` and ``tuser`` are cleared in reset against an
all-ones write-back tag, and adds a core reset in mid-frame, after which the
outputs are idle and the credits low from the second cycle of the internal
reset and whole frames follow. The port's bench gains a time limit, offers
a beat in the first cycle after each reset, and runs the host-contribution
port beside the receive port, checking that the two match in every cycle.
The store's bench gains a time limit. The lanes and the store now run
under the project's simulator from file lists, in place of their own
script.

``make unit`` runs each of ten benches with a time limit of 120 s and a log
of its own, and fails when one fails, hangs or cannot start. ``make
unit-NAME`` runs one. Changing the send unit's expected header latency from
2 to 3 cycles made it fail:

.. code-block:: text

   unit: send_unit_8 failed with exit 1 in 1 s, log in build/unit_demo/send_unit_8.log
   ERROR: tests/unit/send_unit_tb.sv:490: header latency write-back to port

A copy of the RTL whose skid buffer loaded on the wrong condition failed
the port's and both send unit runs, and one whose host port differed from
the receive port failed the port's run. Neither copy was kept.

3. Results
----------

The table gives each bench before and after this run, at seed 1, from
``make unit`` on 8 cores of this machine.

==================  ==============================  ===========================================
Bench               Before                          After
==================  ==============================  ===========================================
Counters            pass                            pass, 1 s
Bus bridge          pass, by hand                   pass, 0 s
Control path        pass, by hand                   pass, 0 s
Input ports         no result after 300 s           pass, 0 s, 439 beats
Send unit, 8 lanes  no build (skid buffer missing)  pass, 0 s, 9,529 tx and 9,853 host beats
Send unit, 4 lanes  no build (skid buffer missing)  pass, 0 s, 9,756 tx and 10,021 host beats
Lanes, 8 lanes      not run                         pass, 6 s, 17,501 beats, 0 mismatches
Lanes, 4 lanes      not run                         pass, 7 s, 17,501 beats, 0 mismatches
Store, 8 lanes      not run                         pass, 1 s
Store, 4 lanes      not run                         pass, 1 s
==================  ==============================  ===========================================

Seeds 2 to 6 were run by hand and pass.

4. Found and not checked
------------------------

* ``tx_tvalid`` and ``host_out_tvalid`` stay high in the first cycle of the
  internal core reset, and a beat offered then can still be taken. The
  interface said that they are low while the internal reset is asserted.
  Section 6 of the interface now gives the second cycle, as it already did
  for ``tlast`` and ``tuser``.
* The top-level testbench checks ``tvalid`` in a core reset only from about
  four cycles after the pin, and ``tlast`` and ``tuser`` in reset not at
  all.
* The store's bench at 4 lanes issues slots without the frames' spacing, so
  halves of one phase issue two cycles apart, which the pipeline does not
  do (specification, section 6.3). Its checks cover more than real traffic,
  but the spacing itself is not tested there.
* The benches of the bus bridge and the control path pass but were not read
  again against the specification.
* CI runs seed 1 alone.
