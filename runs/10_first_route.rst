First routed layout and its sign-off
====================================

The four-lane placement went through the clock tree, global and detailed
routing, fill and the GDS merge, and the sign-off command then ran its
slack, electrical and clock checks on the result. Three passes were made:
the first on the placement as it stood, the second on a newer placement with
the macro clocks matched again at routing and buffers on the scan inputs, and
the third on the same tree with a hold repair on extracted wires after
detailed routing.

1. Routing
----------

Global routing used M2 to M7 with a 25% capacity adjustment, clocks on M5 to
M7, and M8 and M9 for the supply mesh alone. Every pass ended with overflow
on gcell edges that all had free tracks, and detailed routing converged in
about 20 s on four threads:

.. code-block:: text

   Overflow of the first routes: 27556 tracks on 15393 gcell edges
   432 gcell edges exceed the adjusted capacity by 447 tracks; all have free tracks.
   Tightest area (134.5, 88.9) (136.8, 91.2) um: 105% of what detailed routing can fill
   Violations left: 1 Metal Spacing on M4.

The kit states no antenna rules, and check_antennas found nothing. The one
router marker in every pass lies where the two rank-map macros of the
context column abut. The top pin of the lower macro (``rd_out[0]``) sits
48 nm below the M4 obstruction of the upper one, and its wire cannot keep
the spacing:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_3331_ inst:u_rank_map.u_map1.u_macro
     bbox = (60.2060, 44.1360) - (60.2300, 44.1840) on Layer M4

The fix is in the floorplan: a gap of a few tracks between the stacked
macros.

2. Sign-off findings
--------------------

The first pass failed two items:

.. code-block:: text

   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], ...
   fail hold/shift/SS: -0.28777 ns (at least 0), scan_in[0] to u_send_unit.tx_tuser[55]$_SDFF_PP0_/SI

The scan chains are stitched to the scan inputs after the port buffers go
in, so those ports drove their first flops directly. The clock tree stage
now puts a buffer on each scan input. In shift mode the tester drives the
scan inputs from the clock pin with no minimum delay, so the first flop of
each chain saw the whole insertion delay as a hold race, which the
functional constraints never time. The layout stages now give these ports a
hold check from the clock pin, and repair pads them.

The second pass missed hold at FF on two AHB inputs by 4 ps, which global
routing had shown 11 ps clear:

.. code-block:: text

   fail hold/func/FF: -0.004268 ns (at least 0), ahb_hwdata[9] to u_ahb_bridge.hold_wdata[9]$_DFFE_PP_/D

The routing stage now extracts the routed wires, repairs hold at a 2 ps
margin, and routes the changed nets again. That took 482 buffers, after
which the flow's own extraction reads 9.5 ps at worst and sign-off 9.4 ps
at FF, and the functional hold checks pass at every corner.

Every pass fails hold in shift mode at the stream port registers:

.. code-block:: text

   fail hold/shift/SS: -0.16876 ns (at least 0), rx_tdata[129] to u_rx_port.u_skid_buffer.main_data[132]$_DFF_P_/D
   fail hold/shift/FF: -0.10995 ns (at least 0), rx_tdata[196] to u_rx_port.u_skid_buffer.skid_data[199]$_DFF_P_/D; 1183 of 32610 endpoints miss

All of these ends start at a functional input, which the shift constraints
time from the clock pin with no minimum delay. The flow's own extraction
lists 1,178 D pins of scan flops,
four clock-gate enables and four full-adder outputs where the timer cuts a
loop. In shift the scan flops take SI and the clock gates are held open, but
the kit's scan flop has a hold arc on D without a condition on SE, so the
timer keeps these checks. Either the shift constraints state that the
functional inputs are not checked for hold during shift, with that reason,
or up to 170 ps of delay goes on each of about 1,180 paths, which the
functional port budgets would then pay for. It is not mended here.

3. Results
----------

The table compares the passes on the flow's own extraction at SS (setup) and
FF (hold), and gives the sign-off figures of each.

================================  ===========  ===========  ===========
Figure                            Pass 1       Pass 2       Pass 3
================================  ===========  ===========  ===========
Setup WNS SS, ps                  36.5         1.1          1.1
Setup TNS SS, ps                  0            0            0
Hold WNS FF, ps                   5.5          -7.3         9.5
Overflow after full route, edges  608          432          432
Router markers                    1            1            1
Cell area, um2                    10,451       10,625       10,663
Design area with macros, um2      24,810       24,984       25,022
Sign-off setup, ps                44.6         11.0         10.5
Sign-off hold, functional, ps     passed       -4.3         9.4
Sign-off hold, shift, ps          -287.8       -168.8       -168.8
Sign-off electrical               1 failed     passed       passed
Sign-off clocks                   passed       passed       passed
================================  ===========  ===========  ===========

Passes 2 and 3 run on a netlist whose worst path (the schedule unit's wait
tracker, 11 ps at sign-off) is about 34 ps tighter than that of pass 1, and
they share every step up to detailed routing. Overflow is counted after the
full global route; the incremental routes after repair brought it to 37
edges in passes 2 and 3. Cell area counts every standard cell but fill and
taps.

4. Not checked
--------------

The command's other checks (drc, lvs, antenna, routing, ir and the rest)
were not run. The GDS holds the fakeram macros as empty cells, since the
kit ships no layout for them. Figures that rest on the fakeram views are
estimates.
