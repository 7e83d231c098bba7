Output stages, grant margin and the fixed outline
==================================================

Run 13 left three misses that the RTL or the flow had to settle before the
outline could be fixed: shift hold at the ready inputs, the grant cone's
ECO slack and the outline itself. Three builds followed from the same RTL
(builds A, B and C below), each from synthesis or global placement to GDS
on four threads. The figures are the flow's own reports on extracted
wires; the sign-off command did not run on these layouts.

1. Ready inputs
---------------

``tx_tready`` and ``host_out_tready`` fed the FIFO pop, the credit count and
the port register's clock gate in the same cycle. Their shift hold needed
about 200 ps of padding at SS, and their setup paths had 21 to 60 ps. Each
result output now ends in a two-register stage (the port register and a
skid register) whose ready toward the FIFO is a flop, so the ready inputs
reach only that stage. Latency and the array rate are unchanged, and the
bench passes. Synthesis gives 52,227 cells against 50,435.

After the change the ready inputs' worst paths end at the stage's clock
gates and control flops:

.. code-block:: text

   input setup SS tx_tready           52.0  u_send_unit.u_tx_stage.u_skid_gate.u_icg/ENA
   input setup SS host_out_tready     43.9  u_send_unit.u_host_stage.u_skid_gate.u_icg/ENA
   scene shift_fast min worst  -74.1 failing 564  u_send_unit.u_host_stage.main_valid$_SDFFE_PP0P_/D

Shift hold is still missed, because the padding of the flow still sits on
the port nets ahead of the fanout. Padding each endpoint on its own is the
next step.

2. Grant cone
-------------

The worst path into ``u_operand_arbiter.grant[2]`` ran from the partial-sum
read address through the issue stall to the arbiter's ready, with 128.6 ps
of slack, 21.4 ps short of the 150 ps that ECO A needs. The clock
tree and routing stages now give the grant registers' clock pins 150 ps of
extra setup uncertainty in the layout session only, so repair works the
cone until it has that room. The check read 203.8 ps on build A and
291.5 ps on build C.

3. Outline and macro clocks
---------------------------

The die is now fixed at 242.19 x 161.46 um (1.5:1, core 237.87 x
157.14 um with 582 rows). Build A showed two side effects. The routing
stage fed both bank 3 macros from the root net, 60 um away, matched on
global routes to 255 ps. Extracted, they came out at 209 and 214 ps, and
core skew rose to 83.7 ps against 80. Feeds farther than 40 um from a
macro's channel are now left out. Build C measured 51.6 ps of skew.

Build B then held the whole output stages in the edge bands above the
macro row, 4,448 and 4,121 cells in 20 um strips, and global routing
stopped with GRT-0116 at the east band's inner edge:

.. code-block:: text

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 147% near (217.7, 148.2) um.
   [ERROR GRT-0116] Global routing finished with congestion.

The bands now hold only the stages' main registers, which drive the pins
(1,642 and 1,580 cells, as before the change), and build C routed with no
marker.

4. Results
----------

The table compares the layout of run 13 with build C.

================================  ===============  ==============
Figure                            Run 13           Build C
================================  ===============  ==============
Synthesized cells                 50,435           52,227
Die, um                           237.3 x 159.8    242.19 x 161.46
Starting utilization              45.9%            45.5%
Setup WNS func SS, ps             +21.5            +29.5
Hold func FF, ps                  +9.8             +11.8
Hold shift SS, ps (ends)          -149.6 (457)     -100.1 (262)
Hold shift FF, ps (ends)          -98.1 (678)      -74.1 (564)
Grant cone slack, ps              128.6            291.5
Core insertion delay, ps          276.2            266.3
Core skew, ps                     66.5             51.6
Router markers                    0                0
Overflow after full route, edges  405              328
================================  ===============  ==============

Run 13's timing figures are the sign-off command's and build C's are the
flow's final report, which loads both modes at SS and FF.

5. Not met or not checked
-------------------------

The spare square beside the register file came out at 25.9% in build C
against the 25% of the ECO readiness check, although placement capped it
at 20%, so the tree and repair buffers that land there after placement
add about 6 points. The cap is now 12%. The sign-off command was not run
on these builds, so DRC, IR drop and LVS are unchanged from run 13.
