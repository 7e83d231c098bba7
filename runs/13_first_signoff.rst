First whole sign-off run
========================

The design was rebuilt from synthesis to GDS with the schedule unit's
timing change (50,435 synthesized cells, 11 macros), and the sign-off
command then ran every check once on the result. Three flow changes went
into this build: hold padding for scan shift at the stream inputs, a gap
between the stacked rank-map macros, and a check of the loops that the
timer was thought to cut inside the FIFO adders. The run took 20 minutes
on eight cores and ended with SIGNOFF FAIL on five checks.

1. Shift hold at the stream inputs
----------------------------------

In shift the tester drives every input at the clock pin, so a stream
input must outlast the whole insertion delay to its port register. Before
this run 1,180 endpoints missed by up to 169 ps at SS and 110 ps at FF.
The clock tree and routing stages now load the shift constraints as a
second mode beside the functional one and pad the stream inputs against
the shift scenes at SS and FF, once after the functional repair and once
more on extracted wires. The padding is a chain of LVT buffers on each
port net, ahead of the fanout to the port registers, added a few at a
time while the port keeps a functional setup margin at SS (25 ps on
placement, 40 ps on extracted wires, where the new nets count only their
pins). The routing stage's own repairs still run on the functional
scenes alone, because a joint repair left functional hold unrepaired in
a trial (744 failing ends at FF) when it could not close shift.

The choice of cell decides how much of the shift hold fits in the
functional budget. Every cell is slower at SS than at FF by more than the
LVT tree is (1.77 from FF to SS), and the delay cells also fall much
slower than they rise:

.. code-block:: text

   HB4xp67 LVT, 4 in a chain, rx_tdata[140]:  hold FF -7.9 ps, hold SS +3.9 ps, setup SS 43.7 ps
   cell delay SS fall / FF rise:  HB4xp67_L 2.38   HB2xp67_L 2.17   BUFx2_L 1.91   HB1xp67_L 1.93

BUFx2 LVT was taken. The run placed 6,773 of them (5,910 after the tree
and 863 on extracted wires). With the 5% derates, each picosecond of hold
gained at FF costs about 2.1 ps of setup at SS, so a port needs about
260 ps of functional setup slack at SS to close shift hold. The receive
data inputs have it, within their 500 ps budget. The host contribution
inputs have 100 ps less under their 600 ps budget, and the ready and valid
inputs feed FIFO and clock-gate logic in the same cycle, so their setup
paths are long while their hold paths are short. These ports stop at the
margin with hold still missed.

2. Macro gap and adder loops
----------------------------

The two rank-map macros now stand four M4 tracks (0.192 um) apart, so the
pin next to their shared edge keeps its spacing. The floorplan places the
upper macro by query at the macro height plus the gap, which keeps its
pins on the track grid, and the placement checks accept exactly that gap
in the column. The floorplan check passes, and the router ended with no
marker (router_violations 0 at sign-off, against 1 before).

The four adder outputs that the flow's hold report listed are the CON pins
of full adders in the transmit and host FIFOs (for example
``u_send_unit.u_tx_fifo._0660_``). Each CON drives no net, and the kit's
SN output is timed through an arc from CON, so the layout tool lists the
pin as an end with the slack of the SN path. No loop exists: OpenSTA's
``check_setup -loops`` and its disabled edges show none on the synthesized
and the final netlists in either mode, sign-off's list of endpoints has no
CON pin, and its structure check reports no combinational loop. No
``set_disable_timing`` was added.

3. Sign-off findings
--------------------

Setup, functional hold, clocks, electrical, routing, LVS, equivalence,
the bench, mutants and the other checks passed. The failing items are
listed below with their cause.

Shift hold, 457 endpoints at SS, 603 at TT and 678 at FF:

.. code-block:: text

   fail hold/shift/SS: -0.14959 ns (at least 0), tx_tready to u_send_unit.tx_tvalid$_SDFF_PP0_/D; 457 of 32897 endpoints miss
   fail hold/shift/FF: -0.098098 ns (at least 0), tx_tready to u_send_unit.tx_tvalid$_SDFF_PP0_/D; 678 of 32897 endpoints miss

At FF the misses start at ``host_in_tdata`` (504 ends, worst -59.5 ps),
``host_out_tready`` (70, -73.1 ps), ``tx_tready`` (67, -98.1 ps) and
``rx_tdata`` (23, -10.0 ps), with a few at the valid, keep, last and user
inputs. Delay at these ports is bounded by their functional setup at SS.
Closing them needs more setup room on these paths (registering the ready
and valid inputs before the FIFO and clock-gate logic, a shorter host port
path) or less insertion delay at the port registers.

DRC, 311 markers in two rules that stock blocks do not break:

.. code-block:: text

   fail rule/M6.W.2: 218 of 'Max. vertical width of M6 : 640nm' at (171.28, 99.16) ...
   fail rule/V7.M7.EN.1: 93 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (133.48, 99.94) ...

Each M6 marker is a shape 54 nm wide and 1.536 um tall under an M8 mesh
strap above the partial-sum macros, on the 5.4 um pitch of the macro
grid's straps. These are the stacked vias of the macro grid's M5 to M8
connection, whose M6 and M7 pads take the width of the M8 strap. The
deck ran on 77 of 384 windows, so the full count is higher.

IR drop did not run, because two of the feed points in the configuration
lie outside the die (237.3 x 159.8 um):

.. code-block:: text

   error drop/VDD: power.sources: ['M9', 249.16, 22.16] lies on no wire of VDD
   error drop/VSS: power.sources: ['M9', 24.16, 162.16] lies on no wire of VSS

The structure check fails on 64 constant outputs (``tx_tkeep`` and
``host_out_tkeep``, which the send unit ties high because every beat is
full) and 8 unread AHB inputs (``ahb_hburst``, ``ahb_hprot`` and one more),
none of them listed under ``[[allow]]`` with a reason. The record check
fails because ``runs/signoff.csv`` has no row yet.

4. Results
----------

The table compares the sign-off figures of the last pass of the first
routed layout with those of this run.

================================  ==============  ==============
Figure                            Run 10, pass 3  This run
================================  ==============  ==============
Setup WNS func SS, ps             10.5            21.5
Hold func FF, ps                  9.4             9.8
Hold shift SS, ps (ends)          -168.8 (1,180)  -149.6 (457)
Hold shift TT, ps (ends)          -128.8 (1,181)  -116.7 (603)
Hold shift FF, ps (ends)          -109.9 (1,183)  -98.1 (678)
Receive input setup SS, ps        --              45.3
Host input setup SS, ps           --              43.1
Ready input setup SS, ps          10.5            21.5
Router markers                    1               0
DRC markers judged                not run         311
Overflow after full route, edges  432             405
Cell area, um2                    10,663          11,103
Clock skew, ps                    47.0            56.3
================================  ==============  ==============

Run 10's cell area is the flow's and this run's is sign-off's (no fill,
decap or taps); sign-off gives 70.3% utilization. The functional setup
figures of the inputs are the worst path from each group of ports.
Functional power is 83.0 mW, of which 67.8 mW is the macros' stated load.

5. Not checked
--------------

IR drop did not run in this run (see the rerun below). The DRC deck
covered 77 of the die's windows. The fakeram views are typical only, so
every figure on a macro path is an estimate. The project's own checks ran
afterwards on this layout (``make own-checks``): every one passes but the
grant cone's setup slack, 128.6 ps against 150 ps.

Structure and IR drop again
---------------------------

With the tied tkeep outputs and the unread AHB inputs listed under
``[[allow]]`` and the feed points outside the die dropped, the structure
and IR checks ran again on the same layout
(``signoff run ... --only structure,ir``). Structure passes. The IR drop
is over the limit on both rails:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 46 s
   FAIL  ir           0 of 2 items passed, 612 s
           fail drop/VDD: 5.1179 % (at most 2), 32.2 mV at u_psum_store_u_bank0_lo_u_ram_clock8410 (87.912, 2.97)
           fail drop/VSS: 3.6967 % (at most 2), 23.3 mV at u_psum_store_u_bank2_lo_u_ram_clock8414 (129.573, 2.7)

The worst cells are the clock buffers of the partial-sum macros in the
rows at the south edge, below the lowest M9 feed points and beside the
macro row, where the rails reach the mesh only through the pin channels.
The grid there needs straps and via stacks in the channels, or those rows
kept free of cells. Not run again: the other checks.
