Revision A: weighted round-robin on the routed base
===================================================

Revision A replaces the arbiter's strict network priority with a 3:1
weighted round-robin between network and host frames (specification,
section 13.2). Its RTL, testbench and model changes are the patches in
``eco/eco_a/``. ``make eco`` built it from the frozen base of run 16, and
``make signoff`` with ``--record`` from a clean checkout of commit 351e49d
signed it off.

1. Change
---------

The patched RTL adds a 2-bit count of network frame starts and one more term
in the pick, and synthesis of the patched copy gave two new registers,
``u_operand_arbiter.network_count[1:0]``. The whole netlist moved by 559 cells
against the base, because synthesis optimizes across units, so the patched
netlist is not copied as it stands. It first gets the base's scan flops and
chains (``flow/eco_netlist.py``), and the new flops join chain 1 after
``u_operand_arbiter.grant[1]``. The routed base then takes on that netlist
(``flow/eco.tcl``). The layout tool's netlist update found that 9 inputs of
registers, macros and ports needed another signal, proved 4,904 nets of the
base equal to nets of the new netlist, and kept every cell that still
computes the same signal: 13 cells came and 1 went (``tools/logs``, ECO
runs).

The 13 new cells (2 flops, 6 gates, 4 inverters and a tie cell) were placed in
the spare square beside the arbiter, at x 46.5 to 47.7 um and y 113.4 to
114.2 um, with every base cell locked. The new flops are on
``clknet_leaf_86_core_clk``, the leaf net of the grant registers. Only the
changed nets were routed again, and the router ended with 0 violations.
Fillers that overlapped no new cell kept their names and places, and 5 new
fillers closed the gaps. ``runs/eco_a_region.png`` shows the square with the
new cells outlined.

2. Disturbance and results
--------------------------

The table gives the sign-off command's figures of the revision against the
base, with the own checks on both layouts.

================================  ===============  ===============
Figure                            Base (run 16)    Revision A
================================  ===============  ===============
Cells added                                        13
Cells moved                                        0
Cells removed, resized                             1, 0
Nets rerouted                                      31
Setup WNS func SS, ps             +41.6            +41.6
Hold func FF, ps                  +8.8             +8.8
Hold shift FF, ps                 +8.8             +8.8
Grant cone setup slack, ps        219.4            128.9
Core insertion delay, ps          273.2            277.5
Core skew, ps                     57.7             61.9
IR drop VDD / VSS                 1.03% / 1.25%    1.03% / 1.25%
Power, mW                         82.6             82.6
Mutants caught, all / control     29/30, 17/20     29/30, 17/20
================================  ===============  ===============

The command ended with SIGNOFF PASS (29 checks passed; antenna, rebuilt,
levels, faults and record not applicable, the record written). The frozen
check found no change to ports, pins, pin order, outline or clock tree but
the two listed flops, and the goal on instances added plus moved read 13
against 300. The revision's bench, with its arbitration run, passed on the
RTL, the synthesized netlist and the final netlist. The equivalence tool
proved the final netlist equal to the patched RTL (exit 0). The own checks
passed: chain 1 shifts 2,326 flops and every chain 64 bits, no control output
is unknown after reset, SLVT 0.0% and starting utilization 45.8%.

The grant cone kept 219.4 ps on the base for this change, and the change
spent 90.5 ps of it: the pick now reads the count's next value, which depends
on the frame start of the same cycle. The cone's check of 150 ps is a
readiness target of the base and is not run on the revisions; the 128.9 ps
above come from the same script run on this layout.

3. Not checked
--------------

The excerpt is ``runs/17_signoff_excerpt.txt``. The DRC deck ran on the
command's sample of windows and LVS extracted no device, as for the base.
The mutants check drew no mutant in the new count logic, so it does not
measure the arbitration run. That run was seen to fail on the base RTL (407
errors, strict priority), which shows that it sees the change, but no mutant
of the count itself was tried. Figures that involve the SRAM macros are
estimates.
