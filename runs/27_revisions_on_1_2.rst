Revisions A and B on the release 1.2 base
=========================================

Both revisions were built again by ``make eco`` on the base of run 26b,
with their RTL patches unchanged. The ECO stage now times the base on its
hand-off SPEF and the routed change on a new sign-off extraction, and
repairs any path that the change leaves under 35 ps of setup, 5 ps above the
base's goal of +30 ps to cover the wiring that the router mends afterwards.

1. Revision B's read path
-------------------------

On the 1.1 base, revision B's change left the register read path from
``u_ahb_bridge.request_address[4]`` through the widened read multiplexer to
``u_register_file.response_rdata[3]`` and ``[4]`` at +19.1 ps at sign-off.
The new script was run once on the 1.1 base (run 27t, outside
``make``, with the 1.1 base layout and revision B's netlist of run 22b):

.. code-block:: text

   eco: 85 new cells
   eco: setup worst 17.9 on the routed change
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   eco: setup repair changed 1 cells

The repair changed the threshold voltage of one cell on the path and the
router mended its wires. A new sign-off extraction of the result read
+35.6 ps of setup at SS and +4.7 ps of hold at FF. That layout was not
signed off and is not released.

On the 1.2 base the same path keeps +46.9 ps at sign-off, above the target,
so the script repairs nothing, and revision B's worst setup is 1.9 ps below
the base's.

2. Disturbance, release 1.1 and 1.2
-----------------------------------

The table gives each revision's figures on both bases. Nets with other pins
and the pins of kept cells that change nets are the netlist update's own
counts.

=================================  ==============  ==============  ==============  ==============
Figure                             A on 1.1 (22a)  A on 1.2 (27a)  B on 1.1 (22b)  B on 1.2 (27b)
=================================  ==============  ==============  ==============  ==============
Cells added                        13              13              84              79
Cells moved                        0               0               1               0
Cells removed, resized             1, 0            1, 0            19, 1           6, 0
Added plus moved (limit 300)       13              13              85              79
Nets with other pins               26              26              193             183
Pins of kept cells on new nets     5               5               14              10
Setup func SS, ps                  +61.8           +48.8           +19.1           +46.9
Hold func FF, ps                   +7.9            +5.4            +6.7            +5.4
Hold shift FF, ps                  +11.3           +5.7            +6.7            +5.7
Power, mW                          82.66           82.547          82.67           82.561
=================================  ==============  ==============  ==============  ==============

Revision B's netlist update on the 1.2 base removes 6 base gates where it
removed 19 on the 1.1 base. The update keeps every base cell that still
computes a signal of the new netlist, and the two bases' repairs left
different gates around the register read multiplexer.

3. Not checked
--------------

The figures of this record come from slack, electrical, power and frozen
runs of the sign-off command on the layouts of run 27 (26b's base). The
whole sign-off of both revisions is run 28.
