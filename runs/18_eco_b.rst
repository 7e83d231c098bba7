Revision B: late-rank flag on the routed base
=============================================

Revision B adds the sticky late-rank flag at ``IRQ_STATUS`` bit 3, its enable
and the 6-bit ``LATE_LIMIT`` register (specification, section 13.3). Its RTL,
testbench and model changes are the patches in ``eco/eco_b/``, applied to the
base alone. ``make eco`` built it from the frozen base of run 16, and
``make signoff`` with ``--record`` from a clean checkout of commit 351e49d
signed it off.

1. Change
---------

Synthesis of the patched copy gave eight new registers in the register file:
``late_limit[5:0]``, ``irq_status[3]`` and ``irq_enable[3]``, all on the
ungated core clock beside the other status registers. As for revision A, the
patched netlist first gets the base's scan flops and chains, and the new
flops join chain 0 after ``u_register_file.context_read[135]``. The routed
base then takes on that netlist. The layout tool's netlist update found that
36 inputs of registers, macros and ports needed another signal, proved 5,089
nets of the base equal to nets of the new netlist, and kept every other cell:
80 cells came and 15 went (``tools/logs``, ECO runs).

Most of the 80 cells (8 flops, 18 inverters, a tie cell and 53 gates) rebuild the read
data of the changed offsets and the interrupt level. They were placed in the
spare square beside the register file, at x 39.2 to 47.1 um and y 133.1 to
134.7 um, with every base cell locked. A first build let the legalizer move
three base cells (a transmit FIFO flop and two hold buffers) to make room.
Locking the base cells during legalization took that to none, at the cost of
new cells a little farther from the middle of the square. The new flops are
on the leaf nets ``clknet_leaf_78_core_clk`` and ``clknet_leaf_83_core_clk``
of the register file. The router ended with 0 violations, and 81 new fillers
closed the gaps. ``runs/eco_b_region.png`` shows the square with the new
cells outlined.

2. Disturbance and results
--------------------------

The table gives the sign-off command's figures of the revision against the
base, with the own checks on both layouts.

================================  ===============  ===============
Figure                            Base (run 16)    Revision B
================================  ===============  ===============
Cells added                                        80
Cells moved                                        0
Cells removed, resized                             15, 0
Nets rerouted                                      216
Setup WNS func SS, ps             +41.6            +31.2
Hold func FF, ps                  +8.8             +8.0
Hold shift FF, ps                 +8.8             +8.0
Core insertion delay, ps          273.2            281.7
Core skew, ps                     57.7             66.1
IR drop VDD / VSS                 1.03% / 1.25%    1.03% / 1.25%
Power, mW                         82.6             82.6
Mutants caught, all / control     29/30, 17/20     29/30, 17/20
================================  ===============  ===============

The worst setup path of the revision is the register read path from the
held AHB address to ``u_register_file.response_rdata[3]``, whose read mux
gained the new offset and bit:

.. code-block:: text

   slack    setup/func/SS: 0.031214 ns (at least 0), u_ahb_bridge.request_address[4]$_DFFE_PP_/QN to u_register_file.response_rdata[3]$_SDFF_PP0_/D

The command ended with SIGNOFF PASS (29 checks passed; antenna, rebuilt,
levels, faults and record not applicable, the record written). The frozen
check found no change to ports, pins, pin order, outline or clock tree but
the eight listed flops, and the goal on instances added plus moved read 80
against 300. The revision's bench, with its late run and the revision's
register map in the registers run, passed on the RTL, the synthesized netlist
and the final netlist. The equivalence tool proved the final netlist equal to
the patched RTL (exit 0). The own checks passed: chain 0 shifts 2,332 flops
and every chain 64 bits, no control output is unknown after reset, SLVT 0.0%
and starting utilization 45.8%.

3. Not checked
--------------

The excerpt is ``runs/18_signoff_excerpt.txt``. The DRC deck ran on the
command's sample of windows and LVS extracted no device, as for the base.
The mutants check drew no mutant in the new flag logic; the late run was seen
to fail on the base RTL (136 errors) and caught six faults planted by hand in
a scratch copy of the register file (a compare at or above the limit, a
6-bit age compare, a flag that is not sticky, a clear that beats the set, a
limit that the core reset keeps, bit 3 left out of the interrupt level),
which were not committed. Figures that involve the SRAM macros are
estimates.
