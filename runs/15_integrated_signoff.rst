Integrated layout and sign-off
==============================

The power grid, the scan shift padding and two last RTL changes were
brought together on the fixed outline, and the design was rebuilt from
synthesis to GDS several times (builds D to I, eight threads, routing on
four). The last build went through one whole sign-off run with
``--record``, which ended with SIGNOFF PASS. The RTL is frozen at this
run.

1. Power grid
-------------

Every M5-to-M8 stack of run 13 was one column of about 20 cuts under the
1.6 um mesh strap, with M6 and M7 pads about 1.5 um tall, so each one
broke M6.W.2 (640 nm at most) and V7.M7.EN.1. Stacks now have at most 7
cut rows, which keeps their pads 0.52 um tall. The IR drop had a second
cause: the M6 straps' 5.4 um pitch drifted against the 10 um mesh and put
the other rail's M6 straps under a quarter of the mesh straps, whose
stacks to M5 the grid generator then left out without a warning, so
nothing from about y = 125 um to the north edge reached the mesh. M6 now
runs at half the mesh pitch in the gaps between mesh straps. The mesh
straps are 2.0 um wide, the most that M8 and M9 allow, and each rail has
24 feed points 40 um apart, each on a crossing of its own M8 and M9
straps (``flow/feed_points.py``). On the layout of run 13 re-gridded this
way, the command's own IR script read 1.26% and 1.15% against 5.12% and
3.70%.

2. Scan shift hold
------------------

The padding now pads each port net as far as every register of the port
needs, then each register's own hold path on the pin with the most setup
room, with SLVT delay cells. Build D showed two limits:

.. code-block:: text

   input hold shift_fast host_in_t*     -25.2 failing    96
   u_host_port.u_skid_buffer.main_data[1]/D   setup 23.2  hold FF -25.2   (host_in_tkeep[29])

The keep bit of the pin registers came from a 32-input AND of tkeep, slow
to rise at SS and fast to fall at FF, so no padding fitted between its
setup and hold. Both input ports now register tkeep as it comes and check
it behind the skid buffer (an RTL change, commit "Pin registers hold
tkeep"). The other host input ends were a few ps short with 33 to 39 ps of
setup, too little for one more buffer under the 15 ps setup margin of the
routing stage. The margin is now 10 ps, and the last ends a few ps short
take slower flavors of the pads on their paths (226 swaps in build F),
which changes no wire. Build E, without the swaps, read -1.9 ps at FF on
7 ends at sign-off; build F and later read none in the flow.

3. Macro clocks
---------------

Build F had 92.8 ps of core skew at SS against 80: the high half of bank
3 found one tree net within the 40 um reach, and its latency came 50 ps
early. The match now tries the eight nearest nets and gives a macro that
is still more than 15 ps early one more buffer ahead of its own. Build H
read 66.3 ps.

4. Sign-off
-----------

Build I differs from H only in that every stage reads the SLVT timing
views, with SLVT in the don't-use list of every repair, and it gave the
same figures. The sign-off command then ran every check on it:

.. code-block:: text

   SIGNOFF PASS scan_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack    setup/func/SS: 0.003656 ns (at least 0), host_in_tdata[184] to u_host_port.u_skid_buffer.main_data[218]$_DFF_P_/D
   slack    hold/shift/FF: 0.000297 ns (at least 0), host_in_tvalid to u_host_port.u_skid_buffer.ready$_SDFF_PP0_/D
   ir       drop/VDD: 1.1783 % (at most 2), 7.42 mV at u_psum_store_u_bank3_lo_u_ram_clock8810 (135.756, 2.97)
   ir       drop/VSS: 1.2186 % (at most 2), 7.68 mV at u_rank_map_u_map0_u_macro_clock8811 (63.774, 2.7)

The project's own checks all pass on the same layout (``make own-checks``):
eight chains shift 64 bits each, no control output is unknown after
reset, core insertion delay 280.2 ps and skew 66.3 ps, SLVT 8.2% of
76,463 cells, starting utilization 46.0%, grant cone slack 258.5 ps and
the two spare squares at 8.7% and 9.0%.

The table compares run 13 with this run.

================================  ===============  ===============
Figure                            Run 13           Run 15
================================  ===============  ===============
Synthesized cells                 50,435           53,168
Die, um                           237.3 x 159.8    242.19 x 161.46
Setup WNS func SS, ps             +21.5            +3.7
Hold func FF, ps                  +9.8             +10.6
Hold shift SS, ps                 -149.6 (457)     +14.7
Hold shift FF, ps                 -98.1 (678)      +0.3
IR drop VDD / VSS                 5.12% / 3.70%    1.18% / 1.22%
DRC markers judged                311              0
Router markers                    0                0
Core insertion delay, ps          276.2            280.2
Core skew, ps                     66.5             66.3
Grant cone slack, ps              128.6            258.5
Power, mW                         83.0             83.4
================================  ===============  ===============

A rebuild of the same commit from a clean clone, ``make final`` at eight
threads, gave a final DEF and netlist identical to those of build I.

After the bench gained a wait-tracker case (commit 69f7406), a second whole
run on the same layout, without ``--record``, compared the figures with
``runs/signoff.csv`` and ended with SIGNOFF PASS, 29 checks passed and
frozen, antenna, rebuilt, levels and faults not applicable. Five mutants
still survive (section 6).

5. RTL freeze
-------------

The RTL is frozen at this run, with the outline fixed at 242.19 x
161.46 um. From here on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The two ECOs are patches
applied to a copy.

6. Not met or not checked
-------------------------

The margins are thin: setup at SS and shift hold at FF pass by 3.7 ps and
0.3 ps, both on host input ports, whose window between shift hold and the
600 ps functional budget is about 30 to 40 ps wide. The DRC deck ran on 85
of the die's 425 windows, the command's sample, so the rest of the die was
not checked by it; its 48,184 markers lie in 13 rules that stock blocks
break too and are not judged. LVS traced metal and vias to the cells'
pins and extracted no device. The macros are black boxes with
typical-only views, so their timing, power and IR figures are estimates.
In the first run six mutants survived the bench and in the second five
(the mutants check passes its threshold in both); they are listed in the
README with the reason why none is visible at the ports. The record check wrote 20 figures to
``runs/signoff.csv`` and compared none in this run.
