Own checks on the first routed layout
=====================================

The project's own checks cover the targets that the sign-off command does
not measure. ``make own-checks`` runs all of them on the final database,
netlist and SPEF of the routed layout of the run record *First routed
layout and its sign-off*, and on the current RTL for the four-state run.
Each check prints one line per figure with its limit, and the target fails
if any check fails or cannot run. The whole set took under 30 s on four
cores.

1. Results
----------

The figures of the routed layout are listed below against their limits.
Timing figures are at SS on extracted wires.

==================================  ===================  ==================  ======
Figure                              Limit                Measured            Result
==================================  ===================  ==================  ======
Scan chains shifted, 8 chains       64 of 64 bits each   64 of 64 each       pass
Control outputs unknown after       0 samples            ``irq`` 7 of 578,   FAIL
reset                                                    others 0
Core insertion delay                350 ps               272.8 ps            pass
Core skew (15,431 pins, 11 macros)  80 ps                48.9 ps             pass
Fabric insertion delay, skew        none                 63.4 ps, 2.3 ps     --
Clock-pin slew, both modes          no limit in the SDC  not applicable      --
SLVT share                          25%                  0% (8,250 LVT,      pass
                                                         58,621 RVT)
Starting utilization                46% +/- 1            45.9%               pass
Grant cone setup slack              150 ps               189.4 ps            pass
Spare square density, arbiter       25%                  15.7% (337 um2      pass
                                                         free of 400)
Spare square density, registers     25%                  17.6% (329 um2      pass
                                                         free of 400)
==================================  ===================  ==================  ======

The chains hold 2,202 to 2,204 flops in the core domain and 94 in the
fabric domain. Chains 0, 3, 4 and 6 invert from ``scan_in`` to
``scan_out``, because every scan flop of the kit has only an inverted
output, and the bench expects the pattern inverted there. The netlist's
chains match the chain list of stitching flop for flop.

2. Interrupt unknown after reset
--------------------------------

The four-state run holds both resets from power-up for their minimum
lengths (8 core cycles and 3 fabric cycles) and then checks every control
output on every edge of either clock for 200 core cycles, with one AHB
read halfway. ``irq`` is unknown for one fabric cycle after the fabric
reset ends:

.. code-block:: text

   control output irq                 7 unknown of 578 samples after reset  limit 0  FAIL

The ``irq`` register loads the interrupt level through a two-flop
synchronizer that has no reset. The waveform of the run shows the
sequence below.

=========  ==============================================================
Time (ns)  Event
=========  ==============================================================
3.75       First synchronizer stage samples the level, still unknown
3.89       Core reset clears the interrupt level register
6.25       Second stage takes the unknown from the first
6.45       Fabric reset ends
8.75       ``irq`` loads the unknown from the second stage
11.25      ``irq`` loads 0
=========  ==============================================================

On silicon this is a one-cycle interrupt pulse of either value after
power-up. With a fabric reset of 5 cycles no output is ever unknown, which
confirms the cause. The fix is in the RTL, for example holding ``irq`` low
for the two fabric cycles after the fabric reset in which the synchronizer
refills. It has not been made, so the check fails today.

3. Failures on deliberately bad inputs
--------------------------------------

Each check was run once on an input made bad on purpose, in a copy under
the build folder. Each failed with the line below and exit 1.

==================  ==========================================  ==========================================================
Check               Bad input                                   Line printed
==================  ==========================================  ==========================================================
Scan shift          Netlist with the scan enable of the 5th     ``scan chain 4 ... 0 of 64 bits at scan_out after 2203
                    flop of chain 4 tied low                    shifts, 64 unknown  limit 64  FAIL``
Scan shift          Netlist with one scan input left open       ``scan shift: cannot run: 0 scan inputs or outputs follow
                                                                net \u_ahb_bridge._0049_``
Scan shift          Missing netlist                             ``scan shift: cannot run: [Errno 2] No such file ...``
Control outputs     Skid buffer whose ``ready`` register never  ``control output rx_tready  578 unknown of 578 samples
                    loads a value                               after reset  limit 0  FAIL``
Control outputs     Simulator command that does not exist       ``control outputs: cannot run: [Errno 2] No such file ...``
Clock tree          Placed database, before the clock tree      ``core_clk insertion delay 3071.0 ps  limit 350 ps  FAIL``
Clock tree          Missing SPEF                                ``[ERROR STA-1640] cannot read ... none.spef``
Clock-pin slew      Functional SDC with                         ``clock-pin slew func slow core_clk worst 98.3 ps  limit
                    ``set_max_transition -clock_path 60`` on    60.0 ps  FAIL  (172 of 17108 pins over ...)``
                    ``core_clk``
SLVT share          Netlist with every RVT cell renamed SLVT    ``SLVT share 87.7%  limit 25% ... FAIL``
Utilization         Routed netlist given as the synthesized     ``starting utilization 60.7%  limit 46% +/- 1 ... FAIL``
                    one
ECO readiness       Core clock period cut to 1,000 ps           ``grant cone setup slack 78.4 ps  limit 150 ps  FAIL``
ECO readiness       Spare square over the lane band             ``spare square beside u_reduction_array density 83.0%
                                                                limit 25%  FAIL``
ECO readiness       Spare list with a short line                ``spare squares: cannot run: unparsed line ...``
Any layout check    Missing final database                      ``[ERROR ORD-0007] .../final.odb does not exist.``
==================  ==========================================  ==========================================================

The clock-pin slew check with a limit also showed what the tree would have
to meet: the input pins of the macro clock buffers see up to 98.3 ps at
SS, and 75.9 ps at FF.

4. What was not checked
-----------------------

The constraints of both modes set no ``set_max_transition -clock_path``,
so the clock-pin slew check is not applicable and passes as such. The scan
shift runs the netlist with the kit's cell models but without their
timing, so it proves the connection and order of every chain, not its
hold margins, which the sign-off command times in shift mode. The
four-state run is on the RTL, not on the netlist, and the working RTL at
the time held changes that the routed netlist does not. The utilization
is read from the final DEF, whose rows and macros are those of the
floorplan. The specification asks for low-density space beside the
arbiter and the register file without a figure, so the check holds each
square to the density that placement kept there (25%).
