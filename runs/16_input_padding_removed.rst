Input padding removed, base frozen for the ECOs
===============================================

The locked limits changed in three ways after run 15. ``fabric_rst_n`` got
the AHB-Lite input budget, the scan shift tester timing now forces inputs
0.5 to 3 ns after the clock edge at the pin, and the outline became a goal
(die area at most 39,105 um2). The design was rebuilt from synthesis to GDS
on the new constraints at eight threads, routing on four, and signed off.
The RTL is unchanged, and the synthesized netlist is identical to run 15's.

1. Cause
--------

Run 15 timed shift with every input forced at 0 ns at the clock pin. Each
path from a stream input then had to outlast the tree's insertion delay at
its register, about 280 ps at SS, so the clock tree and route stages padded
every receive and host input with SLVT delay cells. The functional budget at
SS paid for the same delay, which left 3.7 ps of setup on the host inputs:

.. code-block:: text

   input setup SS host_in_t*           4.2  u_host_port.u_skid_buffer.main_data[74]$_DFF_P_/D
   shift hold cells HB4xp67_ASAP7_75t_SL    1701
   shift hold cells BUFx2_ASAP7_75t_SL      4596

2. Fix
------

The shift SDC takes the tester's earliest input, 500 ps, as its input
minimum, and the functional SDC times ``fabric_rst_n`` with input delays of
0 and 1,000 ps against ``fabric_clk``. The padding procedures and their calls
were taken out of the clock tree and route stages, which now leave shift to
the reports. No input needed padding after that: every stream input meets
shift hold by more than 330 ps at SS and FF, and functional hold at FF by
19 ps or more through the ordinary hold repair.

3. Before and after
-------------------

The table gives the worst slack of each group of stream inputs and the cell
figures, from ``flow/port_report.tcl`` on the final layout and its SPEF, both
layouts timed with the new constraints. Run 15's layout is the one that run
15 signed off.

==================================  ===============  ===============
Figure                              Run 15           Run 16
==================================  ===============  ===============
Setup at SS, rx inputs, ps          +48.5            +201.6
Setup at SS, host_in inputs, ps     +4.2             +82.4
Setup at SS, tx_tready, ps          +100.5           +154.6
Setup at SS, host_out_tready, ps    +24.2            +66.5
Functional hold at FF, rx, ps       +131.6           +19.1
Functional hold at FF, host_in, ps  +126.7           +22.6
Functional hold at SS, rx, ps       +236.5           +61.3
Functional hold at SS, host_in, ps  +232.8           +49.6
Shift hold at FF, rx, ps            +506.0           +391.5
Shift hold at FF, host_in, ps       +501.1           +395.0
Shift hold at SS, rx, ps            +521.1           +347.7
Shift hold at SS, host_in, ps       +517.4           +336.1
Input padding cells                 6,547            0
Hold buffers                        10,184           9,940
SLVT share                          8.2%             0.0%
Cells without taps and fillers      76,474           69,741
Cell area, um2                      25,834           25,308
==================================  ===============  ===============

The sign-off command read the new layout as follows (whole run without
``--record``, before the record was renewed):

.. code-block:: text

   slack    setup/func/SS: 0.041603 ns (at least 0), u_psum_store.lane_control[11]$_DFF_P_/QN to u_reduction_array.gen_lane[1].u_lane.ex1_value[27]$_DFF_P_/D
   slack    hold/func/FF: 0.008778 ns (at least 0), u_rx_port.u_skid_buffer.main_data[31]$_DFF_P_/QN to u_rx_port.u_skid_buffer.skid_data[0]$_DFF_P_/SI
   slack    hold/shift/FF: 0.008778 ns (at least 0), (the same scan path)
   ir       drop/VDD: 1.0335 % (at most 2), 6.51 mV at u_psum_store_u_bank1_lo_u_ram_clock8794 (93.042, 2.97)
   ir       drop/VSS: 1.2516 % (at most 2), 7.88 mV at u_rank_map_u_map0_u_macro_clock8799 (63.882, 2.7)
   power    total: 82.6 mW on the run test=workload, mode func, corner SS
   SIGNOFF FAIL scan_engine (not signed off): 28 passed; failed: record

Every check passed but ``record``, whose figures had moved: setup slack from
3.7 to 41.6 ps, cell area from 11,638 to 11,112 um2 as the command counts it,
and the exceptions from 18 to 16 with the two path delays of
``fabric_rst_n`` gone. The worst setup path is now inside the array, and the
worst hold paths at FF are scan paths, which the flow repairs in the
functional scenes. Core insertion delay is 273.2 ps and skew 57.7 ps at SS.

The layout picture is ``runs/layout.png``. ``make signoff`` with
``SIGNOFF_FLAGS=--record`` was then run from a clean checkout of commit
351e49d. It rebuilt the base to a final DEF identical to that of the run
above, and the sign-off command ended with SIGNOFF PASS (28 checks passed,
frozen, antenna, rebuilt, levels, faults and record not applicable, 20
figures written to ``runs/signoff.csv``). The project's own checks passed on
the same layout: eight chains shift 64 bits each, no control output is
unknown after reset, insertion delay 273.2 ps and skew 57.7 ps, SLVT 0.0%,
starting utilization 46.0%, grant cone slack 219.4 ps and the spare squares
at 8.2% and 9.6%. This layout is the frozen base of both ECOs. The excerpt is
``runs/16_signoff_excerpt.txt``.

4. Not checked
--------------

The DRC deck ran on the command's sample of windows, and LVS traced metal to
the cells' pins without extracting devices, as in run 15. Figures that
involve the SRAM macros rest on their typical-only views and are estimates.
