First placement at the slow corner
==================================

The first full netlist (67,405 cells) went through floorplan, pins, taps,
power grid, scan swap, global placement, scan stitching and detailed
placement, and was timed at SS in the functional mode with estimated
parasitics and ideal clocks.

1. Floorplan
------------

The outline came from 46% utilization over the core outside the macros,
their halos and the pin channels: 255.96 by 170.64 um, with six pin
channels of 11.99 um. The macro row spans the core, so the channels take
the width that the macros leave.

2. Results
----------

.. code-block:: text

   worst slack max -249.2
   tns max -39702.0
   worst slack min -5.4

   u_operand_arbiter.grant[3]  -> u_header_parser.ph_malformed              -249.2
   u_schedule_unit.pc_source[1] -> u_schedule_unit.u_wait_tracker.best_age[0] -205.3
   u_psum_store.lane_control[1] -> gen_lane[1].u_lane.u_float_wide.ex1_small[0] -198.8

A trial global route left 11 gcell edges one track over capacity, each
beside free tracks, after 17,266 tracks of overflow in its first routes.
The tightest spot was the top of the context macro's channel.

3. Cause
--------

All three paths are RTL paths. The arbiter's grant reaches the parser's
malformed flag through the beat select. The wait search is deep logic.
``lane_control`` is one register that fans out to all eight lanes, about
170 um apart, and its buffer tree takes about 325 ps before the
floating-point logic starts. The fix is in the RTL: one copy of the lane
controls for each lane (or for each group of lanes), registered at RD.

4. Not checked
--------------

No clock tree, no hold repair and no detailed route. Hold was read with
ideal clocks.
