Revisions A and B on the release 1.1 base
=========================================

Both revisions were built again by ``make eco`` on the base of run 21d, with
their patches unchanged. The ECO script finds every object by query, and
revision A applied as it stood. Revision B stopped in routing on the first
try, which this record explains. The figures below come from the record run
of release 1.1 at commit a3e53a0 (``make signoff`` with ``--record`` from a
clean checkout), which ended with SIGNOFF PASS for both.

1. Revision B's script on the new base
--------------------------------------

The netlist update of revision B removed a base gate and brought in a new
gate under the same name. The script took a cell for new only when its name
was new, so it locked that gate, with every base cell, where the update had
put it, off the rows and over three base cells. The router then found one of
its pins shut in:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_register_file._2118_/C1 (OA331x1_ASAP7_75t_R).
   eco: 84 new cells
   [INFO ECO-0023] Of 69341 cells 20 go and 85 come; ...

The script now counts a cell as new when its name or its master is new, so
the gate is legalized in the spare square with the others (design review,
R5). In release 1.0 no gate of either revision reused a name, so the change
alters nothing there. The reused name counts as one moved and one resized
instance in the sign-off command's figures.

2. Disturbance, release 1.0 and 1.1
-----------------------------------

The table gives each revision's figures on both bases. Nets with other pins
and the pins of kept cells that change nets are the netlist update's own
counts.

=================================  ==============  ==============  ==============  ==============
Figure                             A on 1.0 (17)   A on 1.1 (22a)  B on 1.0 (18)   B on 1.1 (22b)
=================================  ==============  ==============  ==============  ==============
Cells added                        13              13              80              84
Cells moved                        0               0               0               1
Cells removed, resized             1, 0            1, 0            15, 0           19, 1
Added plus moved (limit 300)       13              13              80              85
Nets with other pins               26              26              182             193
Pins of kept cells on new nets     5               5               15              14
Setup func SS, ps                  +41.6           +61.8           +31.2           +19.1
Hold func FF, ps                   +8.8            +7.9            +8.0            +6.7
Hold shift FF, ps                  +8.8            +11.3           +8.0            +6.7
Core insertion delay, ps           277.5           277.9           281.7           280.5
Core skew, ps                      61.9            59.1            66.1            61.5
Grant cone setup slack, ps         128.9           133.1           219.8           267.0
IR drop VDD / VSS                  1.03% / 1.25%   1.04% / 1.26%   1.03% / 1.25%   1.04% / 1.26%
Power, mW                          82.60           82.66           82.62           82.67
Mutants caught, all / control      29/30, 17/20    29/30, 17/20    29/30, 17/20    29/30, 17/20
=================================  ==============  ==============  ==============  ==============

Each sign-off run ended with SIGNOFF PASS (29 checks passed). The frozen
check found no change to ports, pins, pin order, outline or clock tree but
the listed flops. The equivalence tool proved each final netlist equal to its
patched RTL (exit 0), and the own checks passed on both layouts (every chain
shifts 64 bits, no control output is unknown after reset, SLVT 0.0%,
starting utilization 45.8%). The grant cone figures of the revisions come
from the readiness script run by hand on their layouts.

Revision B's setup fell from +31.2 to +19.1 ps. Its worst path runs from
``u_ahb_bridge.request_address[4]`` through the register read multiplexer,
which the change widens, to ``u_register_file.response_rdata[4]``. The 1.1
base left that path with less slack than the 1.0 base did, and the script
places the new gates without sizing the base cells around them.

The region pictures (``runs/eco_a_region.png``, ``runs/eco_b_region.png``)
outline the added cells of run 22; the gate that reused a name is not
outlined, since it counts as moved.

3. Mutants in the new logic
---------------------------

The release draw of the mutants check has no mutant in either revision's
new logic, so the check was run with other seeds (design review, R6). All
eight mutants on changed lines were caught, as the table shows.

========  ====  ===========================================================  =========================
Revision  Seed  Mutant                                                       Caught by
========  ====  ===========================================================  =========================
A         3     network pick (``eligible & !host_turn``) stuck at 1          hang, +test=backpressure
A         6     ``take`` stuck at 0 in the frame start                       +test=arbitration
A         7     count increment condition stuck at 0                         +test=arbitration
A         7     ``network_count != 2'd3`` inverted                           +test=arbitration
B         6     ``done_error`` stuck at 0 on the changed interrupt line      +test=errors
B         10    ``write_late_limit`` stuck at 0                              +test=late
B         13    bit 3 of the ``IRQ_ENABLE`` write data stuck at 0            +test=registers
B         18    ``word == WORD_LATE_LIMIT`` inverted                         +test=registers
========  ====  ===========================================================  =========================

Seeds 1 to 7 were run on revision A and 1 to 18 on revision B. No draw
reached the compare of the age with the limit or bit 3 of the status and
level, which rest on +test=late alone (run 18). At 20 of these 25 seeds the
check missed its threshold, on survivors in the base logic that both
revisions share (design review, R9); the release draw passes.
