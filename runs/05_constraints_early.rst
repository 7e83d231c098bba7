Constraints against the specification's limits
===============================================

The early sign-off run (``signoff run --early``) reads both modes' SDC at
every corner on the placed DEF, and holds them to the locked limits. It
took three runs.

1. First run
------------

.. code-block:: text

   FAIL  sdc  19 of 21 items passed
     fail input_delay/func: fabric_rst_n: no [[timing.port]] gives input_ns
       (the SDC has [0, 1] ns as written at SS); scan_in[0], scan_in[1] ...
     fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more

The functional mode's limits give budgets to the streams, AHB-Lite and the
interrupt only, so a port delay anywhere else fails. The fabric reset is
released on a fabric clock edge and used synchronously, and every fabric
flop must take the release on the same edge. Its bound was rewritten as a
path delay that counts the capture clock's latency: at most 1.5 ns (the
2.5 ns period less the 1 ns that the fabric may take) and at least 0. The
scan port delays were taken out of the functional mode.

2. Second run
-------------

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
     fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0] ...
     fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0] ...

Unbounded scan ports fail the other way. In the functional mode the
tester holds them still, so their paths are bounded by one core period
with a path delay, and the shift mode times them against its budgets.

3. Third run
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
         note: timed by set_max_delay alone, with no port budget: core_rst_n
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL

4. Crossings
------------

A crossing search on the same placed DEF then failed on the fabric
reset. Without an input delay it counts as asynchronous, so each of the
88 fabric flops that it resets was an unlisted crossing:

.. code-block:: text

   FAIL  crossings  6 of 7 items passed
     fail unlisted/func: 88 crossings with no [[crossing]] entry:
       fabric_rst_n (asynchronous) to u_ahb_bridge.request_pending (fabric_clk)

The reset is listed under the scheme ``other``, with its reason, and the
search then passed:

.. code-block:: text

   PASS  crossings  8 of 8 items passed
     note: listed with a reason, and not verified: other/fabric_rst_n

An entry for the fabric reset in the limits would let the SDC state its
budget as an input delay, and the reset would then count as synchronous.
Slack and clocks are not judged by an early run.
