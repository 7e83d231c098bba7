Placement with the port bands, current RTL
==========================================

The RTL as it stood after the schedule unit's rework (66,349 cells at 8
lanes) went through the whole flow from a clean build folder, with the
port bands of run 04 and the macro grid's own stacks to the mesh. The
floorplan check passed.

.. code-block:: text

   core 255.31 x 170.37 um, aspect 1.499
   macros 11 in 10 columns, 6 pin channels of 11.88 to 11.88 um
   free area 23140 um2, synthesized cells 10624 um2: starting utilization 45.9%
   placed cells 12630 um2: 54.6%
   chains 2891, 2892, 2891, 2894, 2891, 2892, 2891 (core_clk), 94 (fabric_clk)
   floorplan check passed

1. Timing at SS
---------------

.. code-block:: text

   worst slack max -155.7
   tns max -19089.6
   worst slack min 29.8
   failing endpoints setup 375 hold 0

   u_psum_store.lane_control -> gen_lane[6].u_lane   -155.7
   u_psum_store.lane_control -> gen_lane[0].u_lane   -129.5
   u_psum_store.lane_control -> gen_lane[4].u_lane   -128.7
   u_psum_store.lane_control -> gen_lane[5].u_lane   -123.8

Every failing endpoint lies behind the one lane control register that
drives all eight lanes. Its buffer tree spans the lane band, and the
floating-point alignment of EX1 follows it in the same cycle. The fix is
in the RTL (a copy of the controls registered beside each lane); the
target is -56 ps, 5% of the period. An earlier placement of the same RTL
also showed the schedule unit's forward select at PC within 115 ps of
that, so it stays on the list.

2. Congestion
-------------

The trial global route overflowed by 20,288 tracks in its first routes
and ended with 17 gcell edges one track over capacity, each beside free
tracks, after 989,903 um of wire. The tightest gcell is the top of the
context macro's channel, at 95% of what detailed routing can fill.

3. Not checked
--------------

Clock tree, hold repair, timing repair and routing are later stages.
Figures rest on the fakeram views, which are typical only, and are
estimates.
