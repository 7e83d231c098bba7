Clock trees with the macros on the register tree
================================================

The clock tree stage ran twice on the four-lane placement, as the RTL moved
between the runs (15,143 and then 15,420 core clock registers, 11 macros
and 94 fabric clock registers). Both trees were built with LVT buffers (BUFx4 to BUFx12f,
BUFx16f at the root), a skew bound of 55 ps, a slew aim of 60 ps at the
registers and clock wires estimated on M5. Trunk nets carry double spacing.
The macro clock pins were taken off before the tree was built and hung on
the register tree afterwards, each behind a buffer of its own. Latencies
below are the mean of early and late arrival at every register and macro
clock pin, so the 5% derates do not count as skew.

1. Macro clock pins
-------------------

A trial on the eight-lane placement of run 06 hung each macro on the input
of the nearest leaf buffer. The macros were then clocked 40 to 120 ps after
the registers' mean, because the wire down each pin channel
(about 90 um) ends on the macro's 25 fF clock pin:

.. code-block:: text

   core_clk   slow  sinks  20253  latency min  238.0 mean  255.1 max  376.3  skew 138.3  macros 293.4..376.3

The first run then fed a buffer at the top of each channel from the tree net
that brought the macro to the registers' mean on the placement estimate. The
estimate prices that channel wire at 71 ps and extraction at 31 ps, so after
routing every macro was clocked early:

.. code-block:: text

   u_psum_store.u_bank3_hi.u_ram: buffer out 189.5  clk 260.9   (placement estimate)
   u_psum_store.u_bank3_hi.u_ram: buffer out 184.3  clk 215.2   (extracted)
   core_clk   slow  latency min  198.3 mean  244.0 max  272.7  skew  74.4  macros 198.3..233.1

In the second run each macro buffer stands beside its clock pin, so the
channel wire ends on a buffer input and its delay hardly depends on the
layer. Its feed net and its size (BUFx4 to BUFx16f) are chosen on trial
global routes, from the tree nets nearest to the top of the channel and the
nets above them. Repair and the congestion at the channel mouths moved the
macros by up to 40 ps again, so the routing stage matches them once more on
its own global routes and repairs hold after. The buffers are dont_touch
between matches.

2. Timing and hold repair
-------------------------

Timing was repaired at SS and FF together after the constraints were read
again with the tree built. Scan enable stays free in the flow so that the
shift paths get hold repair, and the scan inputs get a hold check from the
clock pin. The 10 ps hold margin took 5,945 buffers at this stage, mostly on
the scan inputs of the chain flops:

.. code-block:: text

   hold short: SI within margin 3047     hold short: SI failing 342
   hold short: D within margin 271       hold short: D failing 766
   hold short: wd_in within margin 168   hold short: wd_in failing 85

The scan enable tree from detailed placement holds 814 buffers and inverters,
with a largest fanout of 48.

3. Result
---------

The table gives the tree at the end of each run, on extracted wires at SS
and FF, and the sign-off clock check of the second run.

============================  =============  =============
Figure                        First run      Second run
============================  =============  =============
Register and macro pins       15,154         15,431
Insertion delay SS, max, ps   272.7          272.8
Skew SS, ps                   74.4           48.9
Skew FF, ps                   27.0           28.4
Macros SS, ps                 198.3..233.1   229.3..243.8
Register mean SS, ps          244.0          238.7
Sign-off skew, ps             (passed)       47.0
Sign-off clock-pin slew, ps   (passed)       46.1 at TT
Sign-off port skew, ps        (passed)       26.5
============================  =============  =============

Both runs pass the sign-off clock check (16 of 16 items), and both meet the
350 ps and 80 ps targets. The two runs rest on different netlists, so the
comparison of the macro latencies is the one that carries over.

4. Not checked
--------------

The figures rest on the fakeram views, which are typical only, and are
estimates. The project's own check of insertion delay and skew is not yet
written; the figures here come from the stage reports.
