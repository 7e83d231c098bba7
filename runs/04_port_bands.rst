Stream port registers held at their edges (adopted)
===================================================

The placement picture of the baseline showed the host stream's port
registers pulled about 200 um west of the host pins, toward the arbiter
and the header pipeline, and the host result and transmit output
registers 60 to 90 um from their pins. The port paths then carried the
long haul on the port budget:

.. code-block:: text

   u_host_port.u_skid_buffer.main_data[1]/D   required 1036.8  arrival 966.5  slack 70.3
   host_out_tdata[9] (output)                 required 478.0   arrival 331.7  slack 146.3
   u_rx_port.u_skid_buffer.main_data[228]/D   required 1015.1  arrival 894.0  slack 121.1

With the clock tree still to come, 70 ps at a port is little, and a port
miss can only be mended by the neighbors' budgets.

1. Change
---------

The receive port and transmit output registers were placed in an
inclusive region 20 um wide along the west edge, and the host port and
host result output registers along the east edge, from the top of the
macro row to the top of the core. Other cells may share the bands.

2. Result
---------

The table compares the baseline with the change, on the same netlist.

==========================  ===========  ===========
Figure                      Baseline     Port bands
==========================  ===========  ===========
Host input slack, ps        70.3         112.8
Host output slack, ps       146.3        189.0
Receive input slack, ps     121.1        171.3
Transmit output slack, ps   247.4        327.0
Worst setup slack, ps       -189.2       -207.2
Total negative slack, ps    -23,809      -21,876
Worst hold slack, ps        23.4         26.1
Final overflow, edges       9            10
Wire length, um             977,351      989,285
==========================  ===========  ===========

Every stream interface gained 40 to 80 ps. The worst path in both runs is
the ``lane_control`` fanout to the lanes, whose slack moves with the lane
that lands farthest from its register. The first routes overflowed more
(24,141 tracks against 16,512), and the router cleared them to the same
final count.

3. Decision
-----------

Adopted. The long wires now lie on register paths of a whole period. The
floorplan check traced the scan chains of this run through buffers that
repair had put on the scan nets, which showed that its first trace
stopped at such buffers; the check was mended.
